# Band-scan detector

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch, and tells the channelizer by
64-bit retune commands where each transponder sits and how narrow a slot it can
take. It is implemented in ASAP7 at 1.125 GHz as eight hardened probe lanes
(`bsd_lane`) and a top level (`bsd_top`) with eight 256x64 SRAMs, in the modes
`wide`, `narrow` and `shift`.

![Routed top](runs/img/bsd_top_final.png)

The picture is the routed top of run top-r8 as released (eight lanes in two
rows, shown as their abstracts under the top's grid, and the strip between
them), from the flow's final report.

**Status: version 1.0 is released (tag `v1.0`). Both levels pass
`signoff run --release` (SIGNOFF PASS) at commit `6d03119`**, the lane
(run lane-r9) with 28 checks and the top (top-r8 after the flavour-swap ECO
stage, with lane-r9 in every lane) with 30 checks (record
`runs/release-r9.rst`). The databases were built stage by stage from the
committed flow: lane-r9 from synthesis at `8133b78`, and top-r8 before the
lane changed behind its frozen outline, so its lane abstract was checked
against lane-r9's and its GDS merged again. One `make signoff` from a clean
checkout has not been run. The project's flat timing finds two misses
that sign-off, which times the lanes through their views, does not see: it
fails 2 of 66 limits (hold at the fast corner, -2.7 ps narrow and -5.0 ps
shift, from lane 3's report outputs into the merge buffer), and it shows
slews up to 564 ps against the cells' 320 ps at 106 lane configuration
inputs at the slow corner. Both are listed under the open items.

## Targets and results

The table compares the specification's targets with the release runs and
the project's own reports, all on lane-r9 and top-r8 as released at
`6d03119`, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with release bars, 30 checks | top release run, `6d03119` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with release bars, 28 checks | lane release run, `6d03119` |
| Top setup, routed | >= 0 | +5.2 ps wide, +84.3 ps narrow, +152.0 ps shift at SS | top release run |
| Top hold, routed | >= 0 | +0.7 ps at FF, +21.8 ps at SS, every mode | top release run |
| Top slew, capacitance, clocks | as specified | electrical 19 of 19, clocks 21 of 21, sdc 32 of 32; flat timing shows 106 lane configuration inputs over 320 ps at the slow corner (up to 564 ps), which no check judges | top release run; `make flat-sta` |
| Top DRC, LVS | clean | 258 rules on 279 windows, no violation; LVS 7 of 7 | top release run |
| Lane setup / hold, routed | >= 0 | +9.7 ps (SS) / +2.6 ps (FF) | lane release run |
| Lane DRC, LVS | clean | 258 rules on 36 windows, no violation; LVS 7 of 7 | lane release run |
| IR drop, top share (bumps to lane pins) | <= 2.25% | 1.22% VDD, 1.06% VSS with 16 um pads; 1.78% VDD, 1.91% VSS from one feed point per bump (top-r8 with lane-r8) | top release run; `signoff run --only ir` with single points, `runs/top-r8.rst` |
| IR drop, lane share (top's vias to cells) | <= 0.75% | 0.61% VDD, 0.57% VSS | lane release run |
| IR drop, both levels | <= 3% | 2.39% VDD, 2.48% VSS from single feed points (estimate: the two rows above) | sum of the two runs above |
| Power | none stated | 248.9 mW (workload, wide, TT), each lane 23.25 mW | top release run |
| SLVT share | <= 35% | 25.29% of the block (lane 24.68%, top 31.23%) | `make vt-share` |
| Channels | <= 12 um | pass | `make channels` |
| Rate switch, full netlist | 16 clk_narrow cycles | 14.13 cycles, 270 reports, none lost; time base 4.13 to 6.45 tu lost per switch to narrow, 1.52 to 2.81 tu to wide (bounds 4 to 7, 1 to 3) | `make rate-switch-gl` |
| Scan shift, routed lane and top | every chain | lane 6,555 flops, top 57,203 flops on 18 chains, pass | `make scan-shift-lane`, `scan-shift-top` |
| Four-state reset | no control output unknown | lane RTL, top RTL, lane netlist and top netlist pass | `make reset-xsim` |
| Insertion delay, skew | 600 ps; 80 ps in a lane, 100 ps across | 540.9 ps wide, 542.1 ps narrow; 37.2 ps in a lane; 85.1 ps and 93.7 ps across the block at the slow corner (lane-r8: 79.1 ps and 81.4 ps) | `make clock-report` |
| Flat timing, all levels | >= 0 in every mode and corner | 64 of 66 limits pass; setup +5.2 ps (wide, slow); hold -2.7 ps (narrow, fast) and -5.0 ps (shift, fast) fail | `make flat-sta` |
| Lane starting utilization | 52% | 53.12% of the frozen core at the floorplan (a listed miss: the RTL grew after the freeze and the outline stays frozen) | `make check-floorplan`, lane-r9 |
| Lane size | 40,000 cells planned (requirements: 26,000) | 41,011 cells at NUM_HYP = 2 | lane release run |
| Top size (own logic) | 29,000 cells planned (requirements: 18,000) | 29,026 cells | top release run |
| Mutants | 26 of 30, 14 of 20 (top); 85% and 70% (lane) | lane 29 of 30 and 18 of 20 (three survivors unreachable, `runs/lane-r9.rst`); top 27 of 30 and 15 of 20 (eight survivors, `runs/release-r9.rst`), 28 of 30 and 17 of 20 with the case `flag_lanes` added after the release | release runs; top `--only bench,coverage,mutants` at `5c2689e` |
| Coverage | 90% lines and branches | lane 97.0% and 94.8%; top 93.37% and 90.93% | release runs |
| CI time | about 20 minutes | 36 minutes (2,161 s) on a clean clone of `8580c4e`, 10 of 10 steps passing | `make ci` |

The project's reports were run on the release databases, flat timing and
the clock report with the parasitics and netlists of the two release runs.

## Release 1.0

Version 1.0 is the commit tagged `v1.0`. Its design, tests, constraints
and flow are those of `6d03119`, at which both release runs passed, and it
adds only the release records and documents to that commit. It
contains the RTL of both levels and their testbenches, the constraints of
the three modes, the flow scripts from synthesis to the ECO stage, the
sign-off configurations, the integration notes (`doc/integration.rst`) and
the generator of the hand-off views (`make handoff`, run on the release
databases). Its sign-off state is SIGNOFF PASS at both levels with the
release bars. Its known open items are listed in the next section.

Since the release, the commits after `v1.0` add the top bench's case
`flag_lanes` (run `narrow_pilots`), the cells' slew limit in the top's
flow constraints and the reworked `make signoff`; none of them changes the
RTL or the released databases. With them the top was built again from
synthesis against lane-r9's views (run top-r9, `runs/top-r9.rst`, the
steps of `make signoff` run one by one): its full `signoff run --record`
at `d9d791a` ends in SIGNOFF PASS (29 checks; setup +6.4 ps, hold +2.3 ps,
mutants 28 of 30 and 18 of 20), flat timing passes at the slow and fast
corners (hold +2.3 ps; one lane input pin 0.14 ps over 320 ps), and the
clock report passes (block skew 81.0 ps and 82.1 ps). Top-r9 is not
released, and `runs/signoff.csv` now holds its figures.

## What is closed and what is open

Closed at this commit:

- Both levels pass `signoff run --release`: the lane (lane-r9) and the top
  (top-r8 after the ECO stage, with lane-r9), `runs/release-r9.rst`.
- The lane decodes the pilot bit of the PLS code after each peak (plan
  4.5), and places every pilot window edge exactly from the interval and
  the frame length (plan 4.6). A review of that change gave RD1 to RD7;
  RD1 to RD6 are closed on lane-r9's run.
- The lane's outline is frozen at lane-r8's core, so the routed top keeps
  its database when the lane changes (`make top-lane-refresh` checks the
  abstract against the master in the top, and merges the GDS again).
- Top bench checks for survivors 96 and 97 of top-r8's first release run
  (a locked probe losing two SOFs, case `locked_miss`; the table copy
  beside report writes), each seen failing on a hand-made copy of its
  mutant.
- The project's reports on the release databases: SLVT share, channels,
  full-netlist rate switch with the time base's loss at each switch
  (review finding RV11), scan shift of both levels, four-state reset of
  both RTLs and netlists, clock report and hand-off views.
- Review findings DR4 to DR8, RV1, RV3 to RV7, RV9, RV11, VT1 to VT4, PW1,
  PW3 to PW5, PB1 to PB8, RC2 to RC8 and RD1 to RD6 (doc/design_review.rst,
  each with its run).

Open (figures in `signoff/pending`, `runs/release-r9.rst`,
`runs/lane-r9.rst`, `runs/top-r8.rst` and the design review):

- Flat timing fails 2 of its 66 limits on the release databases: hold at
  the fast corner is -2.7 ps in narrow and -5.0 ps in shift, from
  `u_lane3/u_packer/rpt_data[90]` into `u_merge/buffer[0][423]`, where
  sign-off reads +6.3 ps and +4.1 ps through the lane's timing view. With lane-r8 the same report
  passed 66 of 66 (hold +0.7 ps). The view reads these paths better than
  flat timing, as it does the probe paths (below). Top-r9, repaired
  against lane-r9's views, passes flat timing at the slow and fast corners
  (its typical corner was not run).
- Flat timing shows slews over the cells' 320 ps limit at the lanes'
  configuration inputs (106 pins at the slow corner, up to 564 ps at
  `u_lane7`'s `cfg_spacing[4]` hold buffer, 51 pins at the fast
  corner). The top drives each such net to four lanes through one buffer,
  and neither the top flow's repair nor sign-off's electrical check sees
  the limit, because the lane's timing view carries no limit on its
  inputs. The same slews were present with lane-r8. Flat timing lists
  them but does not judge them. The top's flow constraints now set the
  cells' limit on the design, and top-r9 has one pin left, 0.14 ps over.
- `make signoff` from a clean checkout has not been run; top-r9 went
  through its steps one by one (2 hours 25 minutes to the timing after the
  ECO stage, 48 minutes of sign-off), and no release run of top-r9 has
  been made.
- The lane's cells fill 53.12% of its core at the floorplan against the
  requirements' 52% (within one point): the RTL grew by 2.5% after the
  freeze and the outline stays frozen, because the locked die area and the
  top's floorplan rest on it. `make check-floorplan` reports it as a miss
  listed in `signoff/pending`.
- Review finding RD7: about 0.4% of searches read a wrong pilot flag at any
  offset, mostly after a later peak inside the PLHEADER replaces the
  stored peak (plan 4.5); not corrected.
- The lane's timing view reads probe paths about 37 ps better than flat
  timing (top-r8, wide, slow: +79.5 ps through the view, +42.2 ps flat),
  because `write_timing_model` carries no derate and its check arcs are
  scalars. The views and the budgets between the levels (review finding
  PW2) are unchanged.
- Top mutant survivors: the release run's check passes (27 of 30, 15 of
  20), with eight survivors. Five lie in the lane's pilot-flag and window
  logic. After the release, the top bench's run `narrow_pilots` gained the
  case `flag_lanes`, which catches survivors 10, 93 and 105 (each seen
  failing on a hand-made copy of its mutant on the one instance), and 91
  and 95 were traced and cannot change an output (`runs/release-r9.rst`,
  section 6). With the case, the top's mutants check (an `--only` run,
  same draw) catches 28 of 30 and 17 of 20, and survivors 8, 17, 91, 95
  and 104 remain. The packer bit,
  test-clock gate and table initialization mutants read as unreachable in
  `runs/release-r8.rst`. The mutants check's second Yosys job was ended by
  the kernel for lack of memory in every top run, so no survivor was tried
  for equivalence.
- The general ECO stage with incremental routing (`make top-eco`,
  `lane-eco`) has been tried only on a copy of top-r7.
- CI takes about 36 minutes against the requirements' 20; its floor is the
  top's mutants check.
- The back-annotated scan simulation of review finding RC1 has not been
  run.
- Review findings RD7, PW2 and RC1 are open.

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
