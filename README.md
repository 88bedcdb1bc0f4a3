# Band-scan detector

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch, and tells the channelizer by
64-bit retune commands where each transponder sits and how narrow a slot it can
take. It is implemented in ASAP7 at 1.125 GHz as eight hardened probe lanes
(`bsd_lane`) and a top level (`bsd_top`) with eight 256x64 SRAMs, in the modes
`wide`, `narrow` and `shift`.

![Routed top](runs/img/bsd_top_final.png)

The picture is the routed top of run top-r6 (eight lanes in two rows, the
strip between them), from the flow's final report.

**Status: both levels routed to GDS; RTL frozen; the lane is signed off and
the top is not.** The lane that the flow now builds (lane-r8: clock tree
rooted behind the mux, SLVT clock cells, buffered sequencer clocks) passes
its full `signoff run`: SIGNOFF PASS, 27 checks, at commit `d7b4900`.
The top was built again against lane-r8 (top-r6, with probe buffers and a
denser strip grid) and routed to GDS with no violation. A partial
`signoff run --only` on it passes macros, hold, port buffers and the static
drop, and fails setup in wide mode (-182.4 ps, 167 endpoints) and slew (188
pins); drc, crossings, rtl, gatesim, bench, coverage and mutants were not
run on it, so the top's last full run is top-r5's (SIGNOFF OPEN, 25 checks
passed, commit `a104ddb`). The open items are listed with their figures in
`signoff/pending`.
Figures come from the runs named below (records in `runs/`); lane-r8 and
top-r6 were built from the flow files of commit `d7b4900`.

## Targets and results

The table compares the specification's targets with what has been measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 27 checks | lane-r8 |
| Lane setup / hold, routed | >= 0 | +1.3 ps / +6.2 ps | lane-r8 sign-off |
| Lane static drop | <= 0.75% | 0.36% VDD, 0.38% VSS | lane-r8 sign-off |
| Top sign-off | SIGNOFF PASS | not run in full on top-r6; top-r5: OPEN, 25 checks pass | top-r5, top-r6 |
| Top setup, routed | >= 0 | -182.4 ps wide SS: 38 probe pins, 128 retune registers from rt_ready (-27.0 ps), 1 more (open) | top-r6 partial sign-off |
| Top hold, routed | >= 0 | +0.4 ps (FF), every mode | top-r6 partial sign-off |
| Top slew | <= 320 ps | 188 pins over at SS, worst 868 ps at the probe buffers (open) | top-r6 partial sign-off |
| Top IR drop from the bumps | <= 2.25% | 1.57% VDD, 1.41% VSS with 16 um pads; 3.32% and 2.53% from single points | top-r6 partial sign-off |
| Insertion delay from the corner pins | <= 600 ps | 555.4 ps wide, 564.6 ps narrow at the slow corner (pass; narrow at the fast corner not read) | `make clock-report`, top-r6 with lane-r8 |
| Skew | 80 ps in a lane, 100 ps across | 37.7 ps in a lane; 92.3 ps wide and 99.5 ps narrow across the block at the slow corner (pass; narrow at the fast corner not read) | `make clock-report`, top-r6 with lane-r8 |
| SLVT share | <= 35% | 24.89% of the block (lane 24.20%, top 31.19%) | `make vt-share`, top-r6 |
| Channels | <= 12 um | pass | `make channels`, top-r6 |
| Flat timing, all levels | >= 0 in every mode and corner | setup -15.4 ps, hold -26.9 ps (open; not rerun on top-r6) | `make flat-sta`, top-r5 with lane-r7 |
| Lane size | 26,000 cells planned | 40,022 cells at NUM_HYP = 2 (open) | lane-r8 sign-off |
| Top size (own logic) | 18,000 cells planned | 29,026 cells (open) | top-r5 sign-off |
| Throughput, latency, rate switch (RTL) | as specified | 2 samples per cycle, 10 cycles, 13.1 clk_narrow cycles | benches |
| Rate switch, full netlist | 16 clk_narrow cycles | 14.13 cycles, 270 reports, none lost | `make rate-switch-gl`, top-r5 with lane-r7 |
| Scan shift, routed top | every chain | 55,907 flops on 18 chains, pass | `make scan-shift-top`, top-r5 |
| Mutants | 26 of 30, 14 of 20 | lane passes; top 28 of 30, 15 of 20 | sign-off |
| Coverage | 90% lines and branches | passes at both levels | sign-off |

## What is closed and what is open

Closed at this commit:

- RTL freeze (plan 3.5, with the outline: lane 89.37 x 126.90 um, die 409.6
  x 330.5 um). Coverage runs in CI.
- The lane, signed off (SIGNOFF PASS) with the tree hook and the scripted
  clock-port stage in the flow (`make lane-clock-port-eco`).
- Both levels routed to GDS. Hand-off views (`make handoff`) defined for
  both levels; `make signoff` and `make` (through the hand-off) defined.
- Clock insertion and skew across the block, in five of the clock
  report's six mode and corner sessions on top-r6 with lane-r8 (555.4 ps
  and 92.3 ps wide, 564.6 ps and 99.5 ps narrow, at the slow corner).
- At the top (top-r6): the current lane abstract, buffers on every port,
  hold in every mode and corner, the static drop under the pad model,
  routing, LVS, parasitics, clocks and timing constraints pass in a partial
  sign-off run. Equivalence with the RTL, crossings, DRC and the simulations
  passed on top-r5 and were not rerun.

Open (figures in `signoff/pending` and `runs/`):

- The top's setup in wide mode (-182.4 ps): the north lanes' probe port
  nets run 200 um with only the port's driver (868 ps slew at the probe
  buffers, also the slew item), lane-r8 captures the probes 120 ps earlier
  than lane-r7, and the lane keeps about 90 ps of hold cells behind each
  probe pin; the retune registers miss by 27.0 ps from `rt_ready`.
- A full sign-off run, flat timing, the scan shift, the full-netlist rate
  switch and the hand-off on top-r6; the clock report's narrow-mode session
  at the fast corner.
- Block skew in narrow mode at the slow corner is 99.5 ps against 100 ps,
  with no margin.
- Sizes: 40,022 cells per lane and 29,026 at the top against 26,000 and
  18,000 planned; the locked cell limits misstate the plan (row
  `limit_cells`).
- The static drop at the top is judged with each bump fed over a 16 um pad
  (plan 3.4). The kit has no layer above M9, so the pad is a model, not a
  drawn shape (review finding PW3).
- Review findings DR4 to DR8, RV1, RV3 to RV7, RV9, RV11, VT1 to VT4 and
  PW1 to PW5 are open.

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
| `make lane-clock-port-eco` | buffers between the lane's raw clock pins and the mux sequencers, on the routed lane, then its final views and GDS again |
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
