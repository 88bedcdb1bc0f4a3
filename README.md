# Band-scan detector

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch, and tells the channelizer by
64-bit retune commands where each transponder sits and how narrow a slot it can
take. It is implemented in ASAP7 at 1.125 GHz as eight hardened probe lanes
(`bsd_lane`) and a top level (`bsd_top`) with eight 256x64 SRAMs, in the modes
`wide`, `narrow` and `shift`.

![Routed top](runs/img/bsd_top_final.png)

The picture is the routed top of run top-r5 (eight lanes in two rows, the
strip between them), from the flow's final report.

**Status: both levels routed to GDS; RTL frozen; the lane is signed off and
the top is not.** The lane (lane-r7b) passes its full `signoff run`: SIGNOFF
PASS, 27 checks. The top (top-r5, with five SRAM pins bridged after routing)
ends its full sign-off run in SIGNOFF OPEN, not signed off: 25 checks pass
and four are open (slack, ir, electrical, macros), each listed with its
figure in `signoff/pending`.
Figures come from the runs named below (records in `runs/`). lane-r7b was
signed off at commit `1c6c144` and top-r5 at commit `a104ddb`, with the
design files of this commit.

## Targets and results

The table compares the specification's targets with what has been measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | lane-r7b |
| Lane setup / hold, routed | >= 0 | +1.4 ps / +4.4 ps | lane-r7b sign-off |
| Top sign-off | SIGNOFF PASS | OPEN: 25 checks pass; slack, ir, electrical, macros open | top-r5 |
| Top setup, routed | >= 0 | -5.7 ps wide, 5 endpoints (open) | top-r5 sign-off |
| Top hold, routed | >= 0 | -15.8 ps at a lane probe pin, -27.0 ps on shift paths (open) | top-r5 sign-off |
| Top IR drop from the bumps | <= 2.25% | 3.92% VDD, 3.07% VSS (open) | top-r5 sign-off |
| Insertion delay from the corner pins | <= 600 ps | 645.0 ps wide, 641.8 ps narrow at the slow corner, set by the lanes (open) | `make clock-report`, top-r5 |
| Skew | 80 ps in a lane, 100 ps across | 42.3 ps in a lane, 128.8 ps across (open) | `make clock-report`, top-r5 |
| Lane size | 26,000 cells planned | 40,022 cells at NUM_HYP = 2 (open) | lane-r7b sign-off |
| Top size (own logic) | 18,000 cells planned | 29,026 cells (open) | top-r5 sign-off |
| SLVT share | <= 35% | 24.05% of the block | `make vt-share`, top-r5 |
| Channels | <= 12 um | pass | `make channels`, top-r5 |
| Throughput, latency, rate switch (RTL) | as specified | 2 samples per cycle, 10 cycles, 13.1 clk_narrow cycles | benches |
| Rate switch, full netlist | 16 clk_narrow cycles | 14.13 cycles, 270 reports, none lost | `make rate-switch-gl`, top-r5 |
| Scan shift, routed top | every chain | 55,907 flops on 18 chains, pass | `make scan-shift-top`, top-r5 |
| Flat timing, all levels | >= 0 in every mode and corner | setup -15.4 ps, hold -26.9 ps (open) | `make flat-sta`, top-r5 with lane-r7 |
| Mutants | 26 of 30, 14 of 20 | lane passes; top 28 of 30, 15 of 20 | sign-off |
| Coverage | 90% lines and branches | passes at both levels | sign-off |

## What is closed and what is open

Closed at this commit:

- RTL freeze (plan 3.5, with the outline: lane 89.37 x 126.90 um, die 409.6
  x 330.5 um). Coverage runs in CI.
- The lane, signed off (SIGNOFF PASS).
- Both levels routed to GDS. Hand-off views (`make handoff`) written for
  both levels; `make signoff` and `make` (through the hand-off) defined.
- At the top: equivalence with synthesis and with the RTL, crossings, LVS,
  routing, parasitics, clocks and timing constraints pass in sign-off. The
  scan shift through every chain and the full-netlist rate switch pass on
  the routed netlists.

Open (figures in `signoff/pending` and `runs/`):

- The top's sign-off: setup -5.7 ps; hold at the probe ports, which meet
  the lane pins with no buffer (also the port-buffer item of `electrical`),
  and on scan shift paths; the static drop in the strip; 165 slew pins; the
  lane abstract in the top's database is from an earlier lane build.
- Clock insertion (645 ps) and skew across the block (128.8 ps). A lane
  tree rooted behind the clock mux (lane-r8, `runs/patches/`) took the
  lane's tree from 375 to 244 ps at the tree stage. It is not in the flow,
  because the top must be built again with it.
- Flat timing of all levels (`make flat-sta`) fails 9 of 66 limits: setup
  -15.4 ps on the rst_n bound into the lanes, hold down to -26.9 ps at the
  probe port and on shift paths (`runs/top-r5.rst`, section 7).
- Sizes: 40,022 cells per lane and 29,026 at the top against 26,000 and
  18,000 planned; the locked cell limits misstate the plan (row
  `limit_cells`).
- An ECO round on the routed lane did not converge and is not in the flow
  (runs/lane-r7b.rst).
- Review findings DR4 to DR8, RV1, RV3 to RV7, RV9 and RV11 are open.

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks run at every landing (`.ci/run` calls it), about 90 minutes with coverage |
| `make` | both levels to GDS and their hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own reports |
| `make handoff`, `handoff-lane`, `handoff-top` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and clock report in `build/handoff/` |
| `make top-bumps` | bump feed points for the top's IR drop (`signoff/bsd_top.bumps.toml`, generated) |
| `make lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final` | the lane through each stage to GDS |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top through each stage |
| `make top-pin-bridges` | extends wires that stop short of a macro pin on the routed top, then writes its netlist, SPEF and GDS again |
| `make lane-views` | the lane's abstract and per-corner timing views for the top |
| `make check-floorplan` | holds the placed lane to its floorplan and scan targets |
| `make mode-timing LEVEL=... ODB=... SDC=...` | slack of a database in one mode's constraints |
| `make scan-shift-lane`, `scan-shift-top` | scan shift simulation through every chain |
| `make flat-sta`, `clock-report`, `vt-share`, `channels` | flat timing, insertion and skew, SLVT share, channel widths |
| `make rate-switch-gl` | full-netlist rate-switch simulation (Verilator, both levels' netlists) |
| `make reset-xsim` | four-state reset simulation |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |

The test command is `make ci`. The build folder is `build/`.
