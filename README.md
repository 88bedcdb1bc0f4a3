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

**Status: the lane is signed off, the top is not, and version 1.0 is not
released.** The lane (run lane-r9, record `runs/lane-r9.rst`) was built from
synthesis with the sources of commit `8133b78`, whose RTL, constraints and
flow are those of this commit, and its full `signoff run --record` ends in
SIGNOFF PASS (27 checks). It decodes the pilot bit of the PLS code and
places the pilot windows exactly, so the bench runs of review findings RV4
and RV5 now pass. The top keeps its routed database (top-r8 after the
flavour-swap ECO stage), whose lane abstract matches lane-r9's, with its
GDS merged again. Against lane-r9 its timing, electrical, clock,
constraint, equivalence, crossing, grid, macro, routing, gate-level, LVS,
bench, coverage, power (248.9 mW) and level checks pass in `--only` runs,
but no full top run has been made against lane-r9 (its DRC, drop and
mutants checks among others are not on record for this pair), so the top
is not signed off. The top's last full run (the release run on
commit `8580c4e`, with lane-r8) passed 29 checks and failed only `levels`,
because lane-r8's run failed.

## Targets and results

The table compares the specification's targets with the sign-off runs and
the project's own reports. Lane figures are from lane-r9; top figures are
from top-r8 after the ECO stage with lane-r8 unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | not signed off: no full run against lane-r9; with lane-r8, 29 checks pass and `levels` fails on lane-r8's run; against lane-r9, timing, electrical, clocks, sdc, constrained, equiv, crossings, grid, macros, routing, gatesim, lvs, bench, coverage, power and levels pass (`--only` runs); drc, ir and mutants not run | top release run, `8580c4e`; `--only` runs, `runs/lane-r9.rst` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (lane-r9); not yet run with `--release` | lane-r9 full run, `8133b78` |
| Top setup, routed | >= 0 | +5.2 ps wide, +84.3 ps narrow, +150.7 ps shift at SS | top release run |
| Top hold, routed | >= 0 | +0.7 ps at FF, +21.8 ps at SS, every mode | top release run |
| Top slew, capacitance, clocks | as specified | electrical 19 of 19, clocks 21 of 21, sdc 32 of 32 | top release run |
| Top DRC, LVS | clean | 258 rules on 279 windows, no violation; LVS 7 of 7 | top release run |
| Lane setup / hold, routed | >= 0 | +9.7 ps (SS) / +2.6 ps (FF) | lane-r9 full run |
| IR drop, top share (bumps to lane pins) | <= 2.25% | 1.19% VDD, 1.04% VSS with 16 um pads; 1.78% VDD, 1.91% VSS from one feed point per bump | top release run; `signoff run --only ir` with single points |
| IR drop, lane share (top's vias to cells) | <= 0.75% | 0.61% VDD, 0.57% VSS | lane-r9 full run |
| IR drop, both levels | <= 3% | 2.39% VDD, 2.48% VSS from single feed points (estimate: top-r8 with lane-r8 plus lane-r9) | sum of the two runs above |
| SLVT share | <= 35% | 24.88% of the block (lane 24.20%, top 31.23%) | `make vt-share` |
| Channels | <= 12 um | pass | `make channels` |
| Rate switch, full netlist | 16 clk_narrow cycles | 14.13 cycles, 270 reports, none lost | `make rate-switch-gl` |
| Scan shift, routed top | every chain | 55,907 flops on 18 chains, pass | `make scan-shift-top` |
| Four-state reset | no control output unknown | lane RTL, top RTL, lane netlist and top netlist pass | `make reset-xsim` |
| Insertion delay, skew | 600 ps; 80 ps in a lane, 100 ps across | 540.9 ps wide, 542.1 ps narrow; 37.7 ps in a lane; 79.1 ps and 81.4 ps across the block at the slow corner | `make clock-report` |
| Flat timing, all levels | >= 0 in every mode and corner | 66 of 66 limits pass; setup +5.2 ps (wide, slow), hold +0.7 ps (fast) | `make flat-sta` |
| Lane starting utilization | 52% | 53.12% of the frozen core at the floorplan (a listed miss: the RTL grew after the freeze and the outline stays frozen) | `make check-floorplan`, lane-r9 |
| Lane size | 40,000 cells planned (requirements: 26,000) | 41,011 cells at NUM_HYP = 2 (lane-r8: 40,022) | lane-r9 full run |
| Top size (own logic) | 29,000 cells planned (requirements: 18,000) | 29,026 cells | top release run |
| Mutants | 26 of 30, 14 of 20 (top); 85% and 70% (lane) | lane 29 of 30 and 18 of 20 (three survivors unreachable, `runs/lane-r9.rst`); top 27 of 30 and 15 of 20 with lane-r9's RTL (eight survivors, five of them in the lane's new flag and window logic, which the top bench reaches less than the lane bench) | lane-r9 full run; top `--only mutants` |
| Coverage | 90% lines and branches | lane 97.0% and 94.8%; top 93.37% and 90.93% with lane-r9's RTL | lane-r9 full run; top `--only bench,coverage` |
| CI time | about 20 minutes | 36 minutes (2,161 s) on a clean clone of `8580c4e`, 10 of 10 steps passing | `make ci` |

The project's reports (`make vt-share`, `channels`, `rate-switch-gl`,
`scan-shift-top`, `reset-xsim`, `flat-sta`, `clock-report`) were last run on
lane-r8 and top-r8, as the release runs were; they have not been run with
lane-r9 (flat timing and the clock report used the parasitics of an
earlier timing-only sign-off run, `runs/top-r8.rst`).

## Release 1.0

Version 1.0 is not released and no `v1.0` tag is set, because the top has
not been signed off against the current lane and neither level has had a
release run (`signoff run --release`) at this commit. The candidate is this
commit with lane-r9 and top-r8. It contains the RTL of both levels and
their testbenches, the constraints of the three modes, the flow scripts
from synthesis to the ECO stage, the sign-off configurations, the hand-off
views (`make handoff`, last run with lane-r8) and the integration notes
(`doc/integration.rst`). Its open items are listed below.

## What is closed and what is open

Closed at this commit:

- The lane: SIGNOFF PASS on lane-r9 (27 checks), with the bench runs of
  review findings RV4 (pilot and plain lengths at 1% off the nominal
  samples per symbol) and RV5 (the last pilot window of a normal frame),
  coverage and mutants.
- The lane decodes the pilot bit of the PLS code after each peak (plan
  4.5), and places every pilot window edge exactly from the interval and
  the frame length (plan 4.6). A review of that change gave RD1 to RD7;
  RD1 to RD6 are closed on lane-r9's run.
- The lane's outline is frozen at lane-r8's core, so the routed top keeps
  its database when the lane changes (`make top-lane-refresh` checks the
  abstract against the master in the top, and merges the GDS again).
- Top timing, electrical, clock, constraint, DRC, LVS, drop, power,
  function and mutant checks, on the release run with lane-r8; timing,
  electrical, clocks, constraints, equivalence, crossings, grid, macros,
  routing, gate-level simulation, LVS, bench, coverage, power and the
  level check again with lane-r9.
- Top bench checks for two mutant survivors of the release run (a locked
  probe losing two SOFs, case `locked_miss`; the table copy beside report
  writes), each seen failing on a hand-made copy of its mutant.
- Review findings DR4 to DR8, RV1, RV3 to RV7, RV9, VT1 to VT4, PW1, PW3 to
  PW5, PB1 to PB8, RC2 to RC8 and RD1 to RD6 (doc/design_review.rst, each
  with its run).

Open (figures in `signoff/pending`, `runs/lane-r9.rst`,
`runs/release-r8.rst`, `runs/top-r8.rst` and the design review):

- No full top sign-off run against lane-r9: the top's DRC, drop and
  mutants checks (and the quick lock, design, size, structure, placement,
  corners, exceptions and record checks) have not been run on this pair, and the project's own reports (flat timing, clock report, scan
  shift, four-state reset on the netlists, full-netlist rate switch, SLVT
  share) have not been run with lane-r9.
- No release run of either level at this commit.
- The lane's cells fill 53.12% of its core at the floorplan against the
  requirements' 52% (within one point): the RTL grew by 2.5% after the
  freeze and the outline stays frozen, because the locked die area and the
  top's floorplan rest on it. `make check-floorplan` reports it as a miss
  listed in `signoff/pending`.
- Review finding RD7: about 0.4% of searches read a wrong pilot flag at any
  offset, mostly after a later peak inside the PLHEADER replaces the
  stored peak (plan 4.5); not corrected.
- Review finding RV11: the time base's loss at each rate switch was
  measured within its bounds (plan 2.4), but no committed test checks it,
  since no port shows `time_now` and sign-off fails a bench that reaches
  inside the design.
- The lane's timing view reads probe paths about 37 ps better than flat
  timing (top-r8, wide, slow: +79.5 ps through the view, +42.2 ps flat),
  because `write_timing_model` carries no derate and its check arcs are
  scalars. The views and the budgets between the levels (review finding
  PW2) are unchanged.
- Top mutant survivors: the check passes (27 of 30, 15 of 20, `--only`
  run with lane-r9's RTL), but eight mutants survive, five of them in the
  lane's new pilot flag and window logic (in `rtl/bsd_pls_flag.sv` and
  `rtl/bsd_pilot_est.sv`), and the packer bit, test-clock gate and table
  initialization mutants read as unreachable in `runs/release-r8.rst`.
  The five have no top bench check yet. The release run's survivor 109
  (the correlator's fill count after reset) is not reachable from the
  ports, since enabling a probe restarts the count. One of its two
  Yosys jobs was ended by the kernel for lack of memory in every earlier
  top run.
- The general ECO stage with incremental routing (`make top-eco`,
  `lane-eco`) has been tried only on a copy of top-r7, and the lane's
  clock-port stage on a routed database failed on lane-r9 (DRT-1231 on
  untouched pins), so its buffers now go in before global routing.
- CI takes about 36 minutes against the requirements' 20; its floor is the
  top's mutants check.
- `make signoff` from a clean checkout has not been run, and the
  back-annotated scan simulation of review finding RC1 has not been run.
- Review findings RD7, RV11, PW2 and RC1 are open.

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
