# Band-scan detector

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch, and tells the channelizer by
64-bit retune commands where each transponder sits and how narrow a slot it can
take. It is implemented in ASAP7 at 1.125 GHz as eight hardened probe lanes
(`bsd_lane`) and a top level (`bsd_top`) with eight 256x64 SRAMs, in the modes
`wide`, `narrow` and `shift`.

![Routed top](runs/img/bsd_top_final.png)

The picture is the routed top of run top-r11 after its lane-pin hold step
(eight lanes in two rows, shown as their abstracts under the top's grid,
and the strip between them), the flow's final report
`reports/final_routing.webp.png` scaled by
`convert FILE -resize 670x550 -colors 256 PNG8:runs/img/bsd_top_final.png`.

**Status.** Version 1.1 is released (design and flow of commit `34746e8`,
release records `d140127`; this checkout carries no tags). Since then three
functional faults have been mended, so the RTL of both levels has changed
and both levels have been taken through the flow again: the lane as run
lane-r11 (commit `ae90d17`'s RTL) and the top as run top-r11 (built from
synthesis against lane-r11's views, with the lane-pin hold step of commit
`853365d` in its flavour-swap stage). One `make signoff` from a clean
checkout of `d4a682e` rebuilt both levels and passed every step ("20
passed, 0 failed", `runs/rebuild-r11.rst`): the lane and the top end in
SIGNOFF PASS, and every project report passes, flat timing 66 of 66 among
them. The design of these sources is therefore signed off by the project's
rule. Nothing of this work is released: no `signoff run --release` has
been made. The figures below come from that clean run, whose sign-off
figures and report summaries equal those of the stage-by-stage runs
lane-r11 and top-r11 (design and flow inputs of `853365d`; the lane's flow
is unchanged since `ae90d17`); the floorplan checks, which `make signoff`
does not run, come from lane-r11 and top-r11, and a row says so where
another run gives its figure.

## Changes since release 1.1

- A report finished across a rate switch carried the new rate mode. The
  lane now captures mode, record and center with each peak that is not in
  the cycle of a configuration change or its restart (specification 4.6
  and 4.8). Lane tests `mode_at_peak` and `change_at_peak`.
- The pilot-aided angle was wrong on standard frames, whose symbols after
  the PLHEADER are scrambled (EN 302 307-1, section 5.5.4). Each estimator
  now turns every pilot product back by the scrambling of code 0
  (specification 4.6); other codes are not supported. The case generator
  scrambles every frame, so all cases were generated again; lane case
  `pilot_scrambled`.
- A TBL_CMD right after `presetn` took the answer of the access that
  `presetn` cut. An answer now completes only the transfer that issued the
  request, for table accesses and commits (specification 5.6). Top test
  `cmd_presetn` (run `apb`).
- Each of the three tests failed on the RTL of `706d1cd` and passes on the
  mended RTL (commit messages of `05ec5f2` and `ae90d17`).
- The documents state the probe level that detection needs, the rate-switch
  times of the integration notes (counted to the edge at which the lanes
  see `rpt_ready` high), and register and reset rules that were left
  unstated.
- The flow keeps two changes made toward release 1.2: shift-register
  followers off the scan muxes in the lane (plan section 6), and the top's
  clock mux fed from a row root of the trunk tree (plan section 3.3). The
  area recovery of release 1.2 is deferred.

![Placed lane-r11, supplies and wires hidden](runs/img/bsd_lane_placed.png)

## Targets and results

The table compares the specification's targets with the clean `make
signoff` run of `d4a682e` (lane-r11 and top-r11 rebuilt) and with the
release runs of version 1.1 (lane-r9, top-r9 at `34746e8`).

| Target | Limit | This work | Release 1.1 | Source |
|---|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks and `lock` not applicable in the clean checkout (`--record`); 27 checks with the lock compared (lane-r11) | SIGNOFF PASS with release bars | lane sign-off run |
| Lane setup / hold, routed | >= 0 | +14.1 ps (SS) / +5.5 ps (FF) | +9.7 ps / +2.6 ps | lane sign-off run |
| Lane DRC, LVS | clean | 258 rules, no violation; LVS 7 of 7 | clean | lane sign-off run |
| IR drop, lane share | <= 0.75% | 0.52% VDD, 0.59% VSS | 0.61%, 0.57% | lane sign-off run |
| Lane cell area, power | none stated | 5,851.4 um2, 23.42 mW (workload, TT) | 5,893.8 um2, 23.25 mW | lane sign-off run |
| Lane starting utilization | 52% | 52.59% of the frozen core at the floorplan, a listed miss (the scrambling logic; outline frozen) | 53.12%, a listed miss | `make check-floorplan` |
| Lane size | 40,000 cells planned (requirements: 26,000) | 42,606 cells at NUM_HYP = 2 | 41,011 | lane sign-off run |
| Lane scan shift | every chain | 2 chains, 3,380 and 3,381 flops (2,842 scan flops and 3,919 followers), pass | 6,555 flops, pass | `make scan-shift-lane` |
| Lane mutants, coverage | 85% and 70%; 90% lines and branches | 27 of 30, 19 of 20; 97.5% and 95.8% | 29 of 30, 18 of 20; 97.0%, 94.8% | lane sign-off run |
| Top floorplan and scan targets | as specified | pass: widest channel 11.106 um (limit 12), 16 chains through the lanes | pass | `make check-floorplan-top` |
| Top bench | every run | 18 of 18 items (12 runs) | every run | `signoff run --only design,bench` |
| Top mutants, coverage | 26 of 30, 14 of 20; 90% lines and branches | 28 of 30, 16 of 20; 93.99% and 91.57% | 28 of 30, 17 of 20; 93.37% and 90.93% | `signoff run --only coverage,mutants` |
| Top hold buffers at the tree | none stated | 1,123 | 4,205 | flow log |
| Four-state reset | no control output unknown | lane RTL, top RTL, lane netlist and top netlist (both routed) pass | pass | `make reset-xsim` |
| Scan shift, routed top | every chain | 18 chains, 58,853 flops (27,328 scan flops in the netlist and the followers), pass | 57,203 flops on 18 chains, pass | `make scan-shift-top` |
| SLVT share | <= 35% | 24.26% of the block (lane 23.47%, top 32.59%) | 25.21% | `make vt-share` |
| Channels | <= 12 um | pass (widest 11.106 um at the floorplan check) | pass | `make channels`, `make check-floorplan-top` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks and `lock` not applicable in the clean checkout (`--record`); 29 checks with the lock compared (top-r11 after the lane-pin hold step) | SIGNOFF PASS with release bars, 30 checks | top sign-off run |
| Top setup, routed | >= 0 | +9.5 ps wide, +109.9 ps narrow and shift at SS | +6.4 ps, +110.7 ps | top sign-off run |
| Top hold, routed | >= 0 | +1.6 ps at FF (shift), +2.7 ps (wide, narrow); +26.3 ps at SS | +2.3 ps, +5.6 ps; +18.3 ps | top sign-off run |
| Top slew, capacitance, clocks | as specified | electrical 19 of 19 (worst slew 317.4 ps, after 7 flavour swaps for slew and 1 for lane-pin hold), clocks 21 of 21, sdc 32 of 32 | 19 of 19, 21 of 21, 32 of 32 | top sign-off run |
| Top DRC, LVS | clean | 258 rules on 279 windows, no violation; LVS 7 of 7 | clean | top sign-off run |
| IR drop, top share | <= 2.25% | 1.22% VDD, 1.07% VSS with 16 um pads | 1.22%, 1.06% | top sign-off run |
| IR drop, both levels | <= 3% | 1.74% VDD, 1.66% VSS (estimate: the two shares added) | 2.39%, 2.48% from single feed points | lane and top sign-off runs |
| Power | none stated | 250.2 mW (workload, wide, TT), each lane 23.42 mW | 248.9 mW | top sign-off run |
| Top size (own logic) | 29,000 cells planned (requirements: 18,000) | 29,006 cells | 29,026 | top sign-off run |
| Rate switch, full netlist | 16 clk_narrow cycles | 13.82 cycles at most over 20 switches and 30 edges, 198 reports and 189 commands checked, 17 reports across a switch, none discarded; time base 4.13 to 6.21 tu lost per switch to narrow, 1.56 to 2.81 tu to wide (bounds 4 to 7, 1 to 3) | 14.13 cycles | `make rate-switch-gl` |
| Flat timing, all levels | >= 0 in every mode and corner | 66 of 66 limits pass; setup +9.5 ps (wide, slow); hold at the fast corner +1.3 ps in shift and +2.7 ps in wide and narrow; `scan_in[0]` into lane 0 +2.8 ps after the lane-pin hold step (-0.1 ps before it) | 66 of 66 | `make flat-sta` |
| Insertion delay, skew | 600 ps; 80 ps in a lane, 100 ps across | 503.7 ps wide, 514.1 ps narrow; 36.0 ps in a lane; 71.8 ps and 80.8 ps across the block at the slow corner | 536.8 ps, 533.1 ps; 37.2 ps; 81.0 ps and 82.1 ps | `make clock-report` |
| CI time | about 20 minutes | 42 minutes (2,509 s) in the landing run of `d4a682e`, over the target | 34 minutes | `make ci` |
| Clean rebuild | `make signoff` passes from a clean checkout | 20 of 20 steps at `d4a682e`, 5 hours 10 minutes | 20 of 20 steps, 6 hours 4 minutes | `make signoff` |
The figures of release 1.1 in the last column are those of its release
runs and reports (`runs/release-1.1.rst`).

## What is closed and what is open

Closed in this work:

- The three faults, each with a test that failed on the RTL before its
  mend and passes after it; every other bench run still passes (lane 17
  of 17 items, top 18 of 18 items).
- lane-r11 to GDS and SIGNOFF PASS (27 checks), with the routed lane's
  scan shift; top-r11 to GDS and SIGNOFF PASS (29 checks) after the
  lane-pin hold step.
- Flat timing's hold miss on top-r11 (-0.1 ps in shift at the fast corner,
  `scan_in[0]` into lane 0's first chain flop, +4.6 ps through the lane's
  view): the flavour-swap stage now gives the top's driver of each lane
  pin with less than 8 ps of hold through the view a slower flavour, which
  took `input53` from LVT to RVT; the path reads +2.8 ps flat
  (`runs/top-r11.rst`, section 5).
- The project's reports on lane-r11 and top-r11 after that step: flat
  timing (66 of 66), clock report, scan shift of both levels, four-state
  reset of both RTLs and netlists, full-netlist rate switch, SLVT share,
  channels and both floorplan checks (the lane's with its listed
  utilization miss) pass. Sign-off's `rtl` check passes on the lane with
  its shift-register followers, so the `tool:` row that lane-r10 needed was
  removed.
- One `make signoff` from a clean checkout of `d4a682e`: 20 of 20 steps
  pass (`runs/rebuild-r11.rst`). The rebuilt top equals top-r11 after its
  lane-pin hold step byte for byte in its final database and netlist; the
  rebuilt lane differs from lane-r11 by one mirrored cell from the tree
  stage on, with the same netlist, abstract and timing views (up to the
  order of arcs), and both levels' sign-off figures and the flat-timing
  and report summaries are the same as before.
- Lane mutant survivors 6 and 104 of the new draw fail the new cases
  `change_at_peak` and `foreign_peak` (hand-made copies of each mutant).
- The document items of the probe level, the rate-switch times and the
  unstated register and reset rules.

Open:

- The top's detailed routing took 104 minutes in top-r11 and 102 in the
  clean run (13,551 violations after a first pass of 38.5 minutes) on a global route without overflow at 11.8%
  of the resource, as in top-r9 and top-r10; the cause has not been read
  (`runs/top-r11.rst`).
- No release run (`signoff run --release`) has been made at either level.
  The hand-off views were written by the clean run's `handoff` step into
  its build folder only; none is released.
- The lane's cells fill 52.59% of its frozen core at the floorplan against
  the requirements' 52%: the scrambling logic added about 200 flops and
  199 um2 at synthesis, and the outline stays frozen because the locked die
  area and the top's floorplan rest on it. Listed in `signoff/pending`.
- Lane mutant survivors 3, 13, 20 and 100 (`runs/lane-r11.rst`, section 4):
  3 and 100 are lane-r9's unreachable ones; 13 and 20 are correlator tap
  addresses at S = 6 and S = 5 of probe 1 that no case separates.
- Top mutant survivors 8, 17, 91, 95, 99 and 106 of the new draw (the
  mutants check passes with 28 of 30 and 16 of 20, against 28 and 17 at
  release 1.1): 8, 17, 91 and 95 are release 1.1's, read in
  `runs/release-r8.rst` and `runs/release-r9.rst`; 99 (a correlator's fill
  count) and 106 (a table's reject of an APB write during initialization,
  which the APB unit already refuses) are new and not yet traced.
- The commit answer's mend has no test of its own (the table answer's is
  tested by `cmd_presetn`): by reasoning, a commit's handshake has ended
  before a COMMIT can start after `presetn` (`runs/top-r11.rst`).
- No review by a reviewer with only the requirements and the changed
  specification has been made of these changes, and the new tests were
  written by the RTL's author (design review sections 10 and 11).
- Carried over from release 1.1: the flat-timing figures of the lane's view
  against flat timing (review finding PW2) and the lane input slew listed in
  `signoff/pending`; review findings RD7 and RC1; the general ECO stage
  tried only on a copy of top-r7; CI over the requirements' 20 minutes.

## Release 1.1

Version 1.1 carries lane-r9 and top-r9 (design, tests, constraints and flow
of `34746e8`, release records `d140127`, `runs/release-1.1.rst`). Both
levels passed `signoff run --release`, one `make signoff` from a clean
checkout rebuilt both levels with the same figures, and flat timing passed
66 of 66 limits on the release databases. It contains the RTL of both
levels and their testbenches, the constraints of the three modes, the flow
scripts from synthesis to the ECO stage, the sign-off configurations, the
integration notes (`doc/integration.rst`) and the generator of the hand-off
views. It has the three faults mended above. Version 1.0 (release runs at
`6d03119`, `runs/release-r9.rst`) carries lane-r9 and top-r8 and is
superseded.

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and
the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from
`signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks run at every landing (`.ci/run` calls it), side by side, about 42 minutes |
| `make` | both levels to GDS and their hand-off views |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own reports (5 hours 10 minutes at `d4a682e`, the reports beside the top's sign-off) |
| `make handoff`, `handoff-lane`, `handoff-top` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and clock report in `build/handoff/` |
| `make top-bumps` | bump feed points for the top's IR drop (`signoff/bsd_top.bumps.toml`, generated) |
| `make lane-feeds` | the lane's feed points at the top's M6 to M7 vias (`signoff/bsd_lane.feeds.toml`, generated) |
| `make lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final` | the lane through each stage to GDS |
| `make lane-clock-port-eco` | buffers between the lane's raw clock pins and the mux sequencers, on the routed lane, then its final views and GDS again |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top through each stage |
| `make top-pin-bridges` | extends wires that stop short of a macro pin on the routed top, then writes its netlist, SPEF and GDS again |
| `make top-vt-eco` | flavour swaps for the last setup, slew and hold misses of the routed top, from sign-off's parasitics, and the lane-pin hold step; then views, GDS and bridges again |
| `make top-lane-pin-hold-eco` | the lane-pin hold step alone: a slower flavour for the top's driver of each lane pin whose hold at FF in sign-off's routed timing run is under 8 ps (`LANE_PIN_HOLD_MARGIN`) |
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

## Scripts outside the build

These stages are not part of `make`, `make signoff` or CI, since the
current layouts do not need them. They stay in the tree; each script is
unchanged since the commit named, and its last run is given:

| Command | Script | Unchanged since | Last run |
|---|---|---|---|
| `make top-pdn-rebuild` | `flow/bsd_top/pdn_rebuild.tcl` | `74655a6` | on top-r8, recorded at `3b2c6cd` (`runs/top-r8.rst`) |
| `make top-lane-refresh` | `flow/bsd_top/lane_abstract_check.py` | `7efad8e` | on top-r8 with lane-r9, recorded at `3cbd76c` (`runs/lane-r9.rst`) |
| `make top-eco`, `make lane-eco` | `flow/common/eco.tcl`, `mk/eco.mk` | `5fb8116` | on copies of top-r7 and lane-r8, recorded at `5fb8116` |
