# Band-scan detector

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch, and tells the channelizer by
64-bit retune commands where each transponder sits and how narrow a slot it can
take. It is implemented in ASAP7 at 1.125 GHz as eight hardened probe lanes
(`bsd_lane`) and a top level (`bsd_top`) with eight 256x64 SRAMs, in the modes
`wide`, `narrow` and `shift`.

![Routed top](runs/img/bsd_top_final.png)

The picture is the routed top of run top-r8 (eight lanes in two rows, the
strip between them), from the flow's final report.

**Status: neither level is signed off at this commit, and version 1.0 is
not released.** The release runs (`signoff run --release`, record
`runs/release-r8.rst`) were made on the sources of commit `8580c4e`, whose
RTL, constraints, flow and layouts are those of this commit. The top
(top-r8 after the flavour-swap ECO stage) passes 29 checks, DRC, LVS,
timing in every mode and corner, mutants and coverage among them, and
fails only `levels`, because the lane's own run is not a pass. The lane
(lane-r8) passes 24 checks and fails its bench, where the runs
`test=period` (review finding RV4) and `test=normal_pilots` (RV5) fail,
and with it gatesim, coverage and mutants. These items are listed with
their causes in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the release runs and
the project's own reports, all on lane-r8 and top-r8 after the ECO stage.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | FAIL under the release bars: 29 checks pass, `levels` fails on the lane's run | top release run, `8580c4e` |
| Lane sign-off | SIGNOFF PASS | FAIL under the release bars: 24 checks pass; bench 15 of 17 runs (test=period, test=normal_pilots fail), so gatesim, coverage and mutants fail | lane release run, `19fd94f` (same lane inputs as `8580c4e`) |
| Top setup, routed | >= 0 | +5.2 ps wide, +84.3 ps narrow, +150.7 ps shift at SS | top release run |
| Top hold, routed | >= 0 | +0.7 ps at FF, +21.8 ps at SS, every mode | top release run |
| Top slew, capacitance, clocks | as specified | electrical 19 of 19, clocks 21 of 21, sdc 32 of 32 | top release run |
| Top DRC, LVS | clean | 258 rules on 279 windows, no violation; LVS 7 of 7 | top release run |
| Lane setup / hold, routed | >= 0 | +1.3 ps / +6.2 ps | lane release run |
| IR drop, top share (bumps to lane pins) | <= 2.25% | 1.19% VDD, 1.04% VSS with 16 um pads; 1.78% VDD, 1.91% VSS from one feed point per bump | top release run; `signoff run --only ir` with single points |
| IR drop, lane share (top's vias to cells) | <= 0.75% | 0.40% VDD, 0.59% VSS | lane release run |
| IR drop, both levels | <= 3% | 2.18% VDD, 2.50% VSS from single feed points (estimate) | sum of the two runs above |
| SLVT share | <= 35% | 24.88% of the block (lane 24.20%, top 31.23%) | `make vt-share` |
| Channels | <= 12 um | pass | `make channels` |
| Rate switch, full netlist | 16 clk_narrow cycles | 14.13 cycles, 270 reports, none lost | `make rate-switch-gl` |
| Scan shift, routed top | every chain | 55,907 flops on 18 chains, pass | `make scan-shift-top` |
| Four-state reset | no control output unknown | lane RTL, top RTL, lane netlist and top netlist pass | `make reset-xsim` |
| Insertion delay, skew | 600 ps; 80 ps in a lane, 100 ps across | 540.9 ps wide, 542.1 ps narrow; 37.7 ps in a lane; 79.1 ps and 81.4 ps across the block at the slow corner | `make clock-report` |
| Flat timing, all levels | >= 0 in every mode and corner | 66 of 66 limits pass; setup +5.2 ps (wide, slow), hold +0.7 ps (fast) | `make flat-sta` |
| Lane size | 40,000 cells planned (requirements: 26,000) | 40,022 cells at NUM_HYP = 2 | lane release run |
| Top size (own logic) | 29,000 cells planned (requirements: 18,000) | 29,026 cells | top release run |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30 and 16 of 20 (six survivors listed in `runs/release-r8.rst`); lane not judged | release runs |
| Coverage | 90% lines and branches | top 93.96% and 90.77%; lane not measured | release runs |
| CI time | about 20 minutes | 36 minutes (2,161 s) on a clean clone of `8580c4e`, 10 of 10 steps passing | `make ci` |

The project's reports (`make vt-share`, `channels`, `rate-switch-gl`,
`scan-shift-top`, `reset-xsim`) were run this time on the same databases
as the release runs; flat timing and the clock report were run on the same
top database with the parasitics of an earlier timing-only sign-off run
(`runs/top-r8.rst`).

## Release 1.0

Version 1.0 is not released and no `v1.0` tag is set, because both release
runs fail. The candidate is commit `8580c4e` with lane-r8 and top-r8. It
contains the RTL of both levels and their testbenches, the constraints of
the three modes, the flow scripts from synthesis to the ECO stage, the
sign-off configurations, the hand-off views (`make handoff`) and the
integration notes (`doc/integration.rst`). Its known open items are listed
below.

- The lane's bench runs for RV4 (pilot flag taken from the frame interval
  alone, so 1% off the nominal samples per symbol reads the other length
  of a pilot pair) and RV5 (the last pilot window of a normal frame 126 tu
  early, because P is truncated to 1/256 tu) fail. Either fix changes the
  lane's RTL and needs both levels taken through the flow and sign-off
  again.
- The top's level check fails until the lane passes.
- Six mutants survive the top's benches, three of them reachable from the
  ports and without a better test yet.
- The lane's timing view reads probe paths about 37 ps better than flat
  timing; flat timing passes.

## What is closed and what is open

Closed at this commit:

- Timing, electrical, clock, constraint, DRC, LVS, drop, power, function
  and mutant checks of the top, on the release run.
- The probe port nets run straight north over their south lane on M7
  (`flow/bsd_top/pre_grt.tcl`), and shift-mode hold into the APB block is
  met with the APB clock mux held at the centre of its registers.
- The port budgets count from two named reference registers with a 5 ps
  allowance, in every top and flat SDC.
- The flavour-swap ECO stage on the routed database (`make top-vt-eco`).
- The static drop from single feed points, with M8 straps at 5.4 um per
  rail, and the lane's share judged from the vias where the top feeds it
  (`make lane-feeds`).
- Review findings DR4 to DR8, RV1, RV3, RV6, RV7, RV9, VT1 to VT4, PW1,
  PW3 to PW5, PB1 to PB8, RC2 to RC8 (doc/design_review.rst, each with its
  run).

Open (figures in `signoff/pending`, `runs/release-r8.rst`, `runs/top-r8.rst`
and the design review):

- The lane's bench runs for RV4 and RV5 fail, so the lane's bench,
  gatesim, coverage and mutants checks and the top's level check are open.
  No RTL fix has been tried for either.
- Review finding RV11: the time base's loss at each rate switch was
  measured within its bounds (plan 2.4), but no committed test checks it,
  since no port shows `time_now` and sign-off fails a bench that reaches
  inside the design.
- The lane's timing view reads probe paths about 37 ps better than flat
  timing (top-r8, wide, slow: +79.5 ps through the view, +42.2 ps flat),
  because `write_timing_model` carries no derate and its check arcs are
  scalars. A view written with the lane pins' input slew moved the check
  arcs by 20.7 ps, but the same scalar makes hold optimistic, so the views
  and the budgets between the levels (review finding PW2) are unchanged.
- Six top mutants survive (28 of 30 and 16 of 20 caught). A reading of
  each against the ports finds three (96, 97, 109) reachable and in need
  of new tests, and three that specified inputs do not seem to reach; one
  check tried for survivor 97 upset the timing of its run and was not
  kept. One of the mutants check's two Yosys jobs was ended by the kernel
  for lack of memory in every top release attempt and in CI; in the
  recorded release run it was the equivalence proof, so no survivor was
  tried for equivalence.
- The general ECO stage with incremental routing (`make top-eco`,
  `lane-eco`) has been tried only on a copy of top-r7.
- CI takes 36 minutes against the requirements' 20. Its floor is the
  top's mutants check (2,156 s in the clean-clone run of `8580c4e`), most
  of it two Yosys jobs on the flattened top, each in one process; in that
  run the kernel ended one of them for lack of memory, as in the release
  runs.
- `make signoff` from a clean checkout has not been run, and the
  back-annotated scan simulation of review finding RC1 has not been run.
- Review findings RV4, RV5, RV11, PW2 and RC1 are open.

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks run at every landing (`.ci/run` calls it), side by side, about 36 minutes |
| `make` | both levels to GDS and their hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own reports |
| `make handoff`, `handoff-lane`, `handoff-top` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and clock report in `build/handoff/` |
| `make top-bumps` | bump feed points for the top's IR drop (`signoff/bsd_top.bumps.toml`, generated) |
| `make lane-feeds` | the lane's feed points at the top's M6 to M7 vias (`signoff/bsd_lane.feeds.toml`, generated) |
| `make lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final` | the lane through each stage to GDS |
| `make lane-clock-port-eco` | buffers between the lane's raw clock pins and the mux sequencers, on the routed lane, then its final views and GDS again |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top through each stage |
| `make top-pin-bridges` | extends wires that stop short of a macro pin on the routed top, then writes its netlist, SPEF and GDS again |
| `make top-vt-eco` | flavour swaps for the last setup, slew and hold misses of the routed top, from sign-off's parasitics; then views, GDS and bridges again |
| `make top-pdn-rebuild` | the top's grid rebuilt from `pdn.tcl` on a routed database, for a change of M8 or M9 only |
| `make lane-views` | the lane's abstract and per-corner timing views for the top |
| `make check-floorplan`, `check-floorplan-top` | hold the placed lane and top to their floorplan and scan targets |
| `make mode-timing LEVEL=... ODB=... SDC=...` | slack of a database in one mode's constraints |
| `make scan-shift-lane`, `scan-shift-top` | scan shift simulation through every chain |
| `make flat-sta`, `clock-report`, `vt-share`, `channels` | flat timing, insertion and skew, SLVT share, channel widths |
| `make rate-switch-gl` | full-netlist rate-switch simulation (Verilator, both levels' netlists) |
| `make reset-xsim` | four-state reset simulation of both RTLs and both netlists |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |

The test command is `make ci`. The build folder is `build/`.
