# Band-scan detector

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch, and tells the channelizer by
64-bit retune commands where each transponder sits and how narrow a slot it can
take. It is implemented in ASAP7 at 1.125 GHz as eight hardened probe lanes
(`bsd_lane`) and a top level (`bsd_top`) with eight 256x64 SRAMs, in the modes
`wide`, `narrow` and `shift`.

![Routed top](runs/img/bsd_top_final.png)

The picture is the routed top of run top-r9 as released (eight lanes in two
rows, shown as their abstracts under the top's grid, and the strip between
them), from the flow's final report.

**Status: version 1.1 is released (tag `v1.1`). Both levels pass
`signoff run --release` (SIGNOFF PASS) at commit `34746e8`**, the lane
(run lane-r9) with 28 checks and the top (run top-r9, built from synthesis
against lane-r9's views, after the flavour-swap ECO stage) with 30 checks
(record `runs/release-1.1.rst`). One `make signoff` from a clean checkout
of the same commit rebuilt both levels from synthesis to GDS, ECO stage
included, gave SIGNOFF PASS at both levels with the same figures, and
every project report passed on its databases. Flat timing of the two
levels passes all 66 of its limits on the release databases.

**Work toward version 1.2 (area recovery) is in progress and not
released.** Its state is given in the section below; the table of targets
that follows it is that of release 1.1.

## Toward release 1.2: area recovery

The figures below come from runs lane-r10 (flow at commit `8dcd897`,
sign-off at `ea0c4e8`) and top-r10 (flow at `d5edaf6`), whose flow inputs
are those of this commit (records `runs/lane-r10.rst` and
`runs/top-r10.rst`), against the rebuilds of lane-r9 and top-r9 made from
commit `d140127`.

| Figure | Release 1.1 | This work | Source |
|---|---|---|---|
| Lane utilization at the floorplan | 53.12% | 50.50% (limit 52%) | `make check-floorplan` |
| Lane utilization placed | 52.07% | 49.38% | `make check-floorplan` |
| Lane scan flip-flops | 6,555 | 2,638, with 3,917 followers | flow log |
| Lane cell area | 5,893.8 um2 | 5,601.2 um2 | lane sign-off run |
| Lane setup / hold, routed | +9.7 ps / +2.6 ps | +28.3 ps / +4.8 ps | lane sign-off run |
| Lane power (workload, TT) | 23.25 mW | 22.82 mW | lane sign-off run |
| Lane hold buffers at the tree | 1,359 | 1,347 | flow log |
| Lane sign-off | SIGNOFF PASS | 26 checks pass, `rtl` fails (a `tool:` row) | lane sign-off run |
| Top hold buffers at the tree | 4,205 | 1,419 | flow log |
| Top repair buffers at placement | 1,419 | 1,461 | flow log |
| Top standard cells and area after the tree | 35,592, 4,700.1 um2 | 32,849, 4,488.5 um2 | tree database |
| Top routed timing, sign-off, power | release 1.1 table | not yet run | |

Two changes make the difference. A flip-flop that copies another chain
flip-flop on the same clock net stays a plain flip-flop and carries the
scan chain on through its D input (plan section 6), which takes the scan
mux off 144 of each correlator history's 145 entries. The top's mux now
takes its clocks from a row root of the trunk tree, one stage ahead of the
lanes (plan section 3.3), because its registers took their clock about
80 ps after the lanes' registers and the lanes' 888 report outputs took
2,829 hold buffers into the merge. The lane's RTL is that of release 1.1.

Open for release 1.2:

- top-r10's detailed routing was stopped unfinished after 78 minutes
  (13,572 violations after the first pass, as top-r9's 13,251), so its
  routed timing, ECO stage, sign-off, flat timing, clock report
  (insertion and skew), power and the other project reports are not on
  record.
- Sign-off's `rtl` check fails on lane-r10: it leaves 3,074 RTL registers
  without a partner, from the first follower of each correlator history
  on. It passes on lane-r9 built from the same synthesized netlist, and
  `equiv` (final netlist against that netlist) passes on lane-r10, which
  stand in for it. The row `bsd_lane:rtl` in `signoff/pending` lists it
  as a fault of the check, so the lane is not signed off.
- The top's remaining hold buffers (922 on scan inputs, 391 on APB and
  table paths) and its repair buffers (the merge's report words across
  the strip, the time base and configuration nets to the lanes) are read
  by cause in `runs/top-r10.rst` and not yet removed.
- No review by a reviewer with only the requirements and the changed plan
  has been made of the two changes (design review section 10).
- `make signoff` from a clean checkout, the release runs, the picture of
  the routed top with its grid hidden and tag `v1.2` are still to come.
  The lane's (lane-r10, `make pictures`) is below.

![Placed lane-r10, supplies and wires hidden](runs/img/bsd_lane_placed.png)

## Targets and results

The table compares the specification's targets with the release runs of
version 1.1 and the project's own reports, all on lane-r9 and top-r9 at
`34746e8`, unless a row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with release bars, 30 checks | top release run, `34746e8` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with release bars, 28 checks | lane release run, `34746e8` |
| Top setup, routed | >= 0 | +6.4 ps wide, +110.7 ps narrow and shift at SS | top release run |
| Top hold, routed | >= 0 | +2.3 ps at FF (shift), +5.6 ps (wide, narrow); +18.3 ps at SS | top release run |
| Top slew, capacitance, clocks | as specified | electrical 19 of 19 (worst slew 319.4 ps), clocks 21 of 21, sdc 32 of 32; flat timing lists one lane input pin at 320.14 ps against 320 ps at the slow corner, which no check judges | top release run; `make flat-sta` |
| Top DRC, LVS | clean | 258 rules on 279 windows, no violation; LVS 7 of 7 | top release run |
| Lane setup / hold, routed | >= 0 | +9.7 ps (SS) / +2.6 ps (FF) | lane release run |
| Lane DRC, LVS | clean | 258 rules on 36 windows, no violation; LVS 7 of 7 | lane release run |
| IR drop, top share (bumps to lane pins) | <= 2.25% | 1.22% VDD, 1.06% VSS with 16 um pads; 1.78% VDD, 1.91% VSS from one feed point per bump (top-r8 with lane-r8) | top release run; `signoff run --only ir` with single points, `runs/top-r8.rst` |
| IR drop, lane share (top's vias to cells) | <= 0.75% | 0.61% VDD, 0.57% VSS | lane release run |
| IR drop, both levels | <= 3% | 2.39% VDD, 2.48% VSS from single feed points (estimate: the two rows above) | sum of the two runs above |
| Power | none stated | 248.9 mW (workload, wide, TT), each lane 23.25 mW | top release run |
| SLVT share | <= 35% | 25.21% of the block (lane 24.68%, top 30.17%) | `make vt-share` |
| Channels | <= 12 um | pass | `make channels` |
| Rate switch, full netlist | 16 clk_narrow cycles | 14.13 cycles, 270 reports, none lost; time base 4.13 to 6.45 tu lost per switch to narrow, 1.52 to 2.81 tu to wide (bounds 4 to 7, 1 to 3) | `make rate-switch-gl` |
| Scan shift, routed lane and top | every chain | lane 6,555 flops, top 57,203 flops on 18 chains, pass | `make scan-shift-lane`, `scan-shift-top` |
| Four-state reset | no control output unknown | lane RTL, top RTL, lane netlist and top netlist pass | `make reset-xsim` |
| Insertion delay, skew | 600 ps; 80 ps in a lane, 100 ps across | 536.8 ps wide, 533.1 ps narrow; 37.2 ps in a lane; 81.0 ps and 82.1 ps across the block at the slow corner | `make clock-report` |
| Flat timing, all levels | >= 0 in every mode and corner | 66 of 66 limits pass; setup +6.4 ps (wide, slow); hold +2.3 ps (shift, fast) | `make flat-sta` |
| Lane starting utilization | 52% | 53.12% of the frozen core at the floorplan (a listed miss: the RTL grew after the freeze and the outline stays frozen) | `make check-floorplan`, lane-r9 |
| Lane size | 40,000 cells planned (requirements: 26,000) | 41,011 cells at NUM_HYP = 2 | lane release run |
| Top size (own logic) | 29,000 cells planned (requirements: 18,000) | 29,026 cells | top release run |
| Mutants | 26 of 30, 14 of 20 (top); 85% and 70% (lane) | lane 29 of 30 and 18 of 20 (three survivors unreachable, `runs/lane-r9.rst`); top 28 of 30 and 17 of 20 (survivors 8, 17, 91, 95 and 104, read in `runs/release-r8.rst` and `runs/release-r9.rst`) | release runs |
| Coverage | 90% lines and branches | lane 97.0% and 94.8%; top 93.37% and 90.93% | release runs |
| CI time | about 20 minutes | 34 minutes (2,013 s) in the landing run of `34746e8`, 10 of 10 steps passing | `make ci` |

The project's reports were run on the release databases, flat timing and
the clock report with the netlists and parasitics of the two release runs.

## Release 1.1

Version 1.1 is the commit tagged `v1.1`. Its design, tests, constraints
and flow are those of `34746e8`, at which both release runs passed, and it
adds only the release records and documents to that commit. Against
version 1.0 it carries a new top database (run top-r9): the top was built
again from synthesis against lane-r9's timing views, with the cells' 320 ps
slew limit set on the design in the top's flow constraints. This removes
the two flat hold misses of version 1.0 (-2.7 ps narrow and -5.0 ps shift
at the fast corner, from lane 3's report outputs into the merge buffer)
and all but one of its 106 lane input slews over the limit. The top bench
gained the case `flag_lanes`, and `make signoff` runs the lane's sign-off
beside the top's flow. The RTL of both levels and the lane database are
those of version 1.0. The release contains the RTL of both levels and
their testbenches, the constraints of the three modes, the flow scripts
from synthesis to the ECO stage, the sign-off configurations, the
integration notes (`doc/integration.rst`) and the generator of the
hand-off views (`make handoff`, run on the release databases). Its
sign-off state is SIGNOFF PASS at both levels with the release bars. Its
known open items are listed in the next section.

Version 1.0 (tag `v1.0`, release runs at `6d03119`, `runs/release-r9.rst`)
carries lane-r9 and top-r8, and is superseded by 1.1.

## What is closed and what is open

The lists below are those of release 1.1. What the work toward 1.2
changes is listed in its own section above.

Closed at release 1.1:

- Both levels pass `signoff run --release`: the lane (lane-r9) and the top
  (top-r9 after the ECO stage), `runs/release-1.1.rst`.
- One `make signoff` from a clean checkout of `34746e8` rebuilt both
  levels to GDS and passed every step: SIGNOFF PASS at both levels and
  every project report (`runs/release-1.1.rst`, section 1).
- Flat timing of both levels passes 66 of 66 limits on the release
  databases (hold +2.3 ps at the fast corner), and the clock report passes
  on them.
- The lane decodes the pilot bit of the PLS code after each peak (plan
  4.5), and places every pilot window edge exactly from the interval and
  the frame length (plan 4.6). A review of that change gave RD1 to RD7;
  RD1 to RD6 are closed on lane-r9's run.
- The lane's outline is frozen at lane-r8's core, so the routed top keeps
  its floorplan when the lane changes (`make top-lane-refresh` checks the
  abstract against the master in the top, and merges the GDS again).
- Top bench checks for top mutant survivors 96 and 97 (case `locked_miss`;
  the table copy beside report writes) and 10, 93 and 105 (case
  `flag_lanes`), each seen failing on a hand-made copy of its mutant.
- The project's reports on the release databases: SLVT share, channels,
  full-netlist rate switch with the time base's loss at each switch
  (review finding RV11), scan shift of both levels, four-state reset of
  both RTLs and netlists, clock report and hand-off views.
- Review findings DR4 to DR8, RV1, RV3 to RV7, RV9, RV11, VT1 to VT4, PW1,
  PW3 to PW5, PB1 to PB8, RC2 to RC8 and RD1 to RD6 (doc/design_review.rst,
  each with its run).

Open (figures in `signoff/pending`, `runs/release-1.1.rst`,
`runs/lane-r9.rst`, `runs/top-r9.rst` and the design review):

- Flat timing lists one lane input pin over the cells' 320 ps limit at the
  slow corner (`u_lane6/hold5181/A`, 320.14 ps), which no check judges;
  none at the typical and fast corners. The lane's timing view carries no
  limit on its inputs, so only the top's flow constraints hold them.
- The lane's timing view reads paths at its pins better than flat timing:
  probe paths by about 37 ps (top-r8, wide, slow: +79.5 ps through the
  view, +42.2 ps flat), because `write_timing_model` carries no derate and
  its check arcs are scalars, and lane 3's report outputs by about 9 ps at
  the fast corner (top-r8 with lane-r9). Flat timing is the reference, and
  it passes on the release. The budgets between the levels (review finding
  PW2) are not yet set from it.
- The lane's cells fill 53.12% of its core at the floorplan against the
  requirements' 52% (within one point): the RTL grew by 2.5% after the
  freeze and the outline stays frozen, because the locked die area and the
  top's floorplan rest on it. `make check-floorplan` reports it as a miss
  listed in `signoff/pending`.
- Review finding RD7: about 0.4% of searches read a wrong pilot flag at any
  offset, mostly after a later peak inside the PLHEADER replaces the
  stored peak (plan 4.5); not corrected.
- Top mutant survivors 8, 17, 91, 95 and 104: 8, 17 and 104 read as
  unreachable from specified inputs (`runs/release-r8.rst`), 91 and 95 were
  traced and cannot change an output (`runs/release-r9.rst`, section 6), and
  91 was proved equivalent in top-r9's record run. The mutants check's
  Yosys jobs were ended by the kernel for lack of memory in every top run
  (both of them in the release run), so its proofs are incomplete.
- The general ECO stage with incremental routing (`make top-eco`,
  `lane-eco`) has been tried only on a copy of top-r7.
- CI takes about 34 minutes against the requirements' 20; its floor is the
  top's mutants check, whose proof netlist alone is one single-threaded
  Yosys step of about 26 minutes.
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
| `make ci` | the checks run at every landing (`.ci/run` calls it), side by side, about 34 minutes |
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
| `make area-table` | synthesized area of the lane by unit and cell class (`AREA_STAT` for another report) |
| `make buffer-causes` | repair and hold buffers of a tree database traced to the nets they serve, with hold slack by mode and corner (`CAUSE_LEVEL`, `CAUSE_ODB`) |
| `make pictures` | placement pictures of both routed levels, supplies and wires hidden (`runs/img/*_placed.png`, generated) |
| `scripts/unit_equiv.sh MODULE REVISION` | proves one RTL unit equal to its file at a git revision (Yosys equivalence by induction) |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |

The test command is `make ci`. The build folder is `build/`.
