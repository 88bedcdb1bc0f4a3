.. ============================================================================
.. lane-r9.rst  Lane with the PLS pilot flag and exact pilot windows
.. ============================================================================

==========================================================
Run lane-r9: PLS pilot flag and exact pilot window edges
==========================================================

lane-r9 is the lane built again from synthesis with two RTL changes, each
made for a failing lane bench run, behind the outline frozen at lane-r8's
core. The top keeps its routed database (top-r8 after the ECO stage) and
takes the new lane's abstract, views and GDS.

1 Cause
=======

Two bench runs of lane-r8 failed (review findings RV4 and RV5).

* ``test=period``: at about 1% off the nominal samples per symbol, a plain
  short 16APSK frame and one with pilots both fit the tracker's window, and
  the pilot flag came from the interval alone, so 4 of 8 reports carried
  the other length of the pair.
* ``test=normal_pilots``: the symbol period P was truncated to 1/256 tu, so
  the last pilot window of a normal frame opened 126 tu early, and the
  refined angle read -46 where windows placed from I and L_k give -3.

2 Fix
=====

A flag unit per probe (``rtl/bsd_pls_flag.sv``, plan 4.5) reads the PLS
code after each peak, on the samples near the peak's phase of pairs 2 to
11, and gives pilots, plain or unknown. The tracker's search skips the
lengths of the other parity unless the flag is unknown. The estimator
(``rtl/bsd_pilot_est.sv``, plan 4.6) no longer forms P. Its divider gives
I / L_k as a whole part and a remainder after the rate, and each window
edge floor(x I / L_k) is built in the background, two steps a bit of x,
so no step holds more than one adder and the report leaves 54 cycles after
the event, as before.

The first version of the flag read every sample of pairs 2 to 15. A review
of the changed plan (findings RD1 to RD7) worked it at 1% off S with pulse
shaping and found it wrong in up to 21 of 30 frames for some MODCODs, so
the text and the RTL were revised before this run. A sweep of the model
over every MODCOD, S = 2 to 6 and offsets of -1.5% to +1.5% (232,960
frames) saw no wrong flag of a peak on its own SOF within 0.5% of S (plan
4.5).

The generated cases now carry real PLS codes, and the case ``pls_missing``
(run inside ``test=period``) covers a frame with pilots whose PLS code is
not sampled. The outline stays frozen (``LANE_CORE_UM`` in the lane's
configuration): on lane-r8's RTL the floorplan database came out
bit-identical to lane-r8's.

3 Flow
======

The flow ran from synthesis at 8 threads with the lane's committed
configuration (the route from global routing on was run twice, see below;
the table gives the second). Synthesis gave 41,011 instances (lane-r8: 40,022), and the
frozen core holds them at 53.14% before scan against 51.91%. Figures at the
slow corner, from the flow's own reports:

=============================  ==============  ==============
Figure                         lane-r8         lane-r9
=============================  ==============  ==============
Setup WNS, clock tree          not recorded    +9.6 ps
Hold WNS, clock tree           not recorded    +4.2 ps
Setup WNS, global route        +5.8 ps         +6.1 ps
Hold WNS, global route         +10.0 ps        +10.0 ps
Overflow, global route         0               0
Detailed route                 42 min          32 min
Violations after each pass     1,353 to 0      11,648 to 0 in 7 passes
=============================  ==============  ==============

The worst setup endpoint at global route is in the packer
(``u_packer/entry[423]``), as in lane-r8; the new window edge registers of
the estimator are not among the worst.

The clock-port stage (buffers between ``clk_wide`` and ``clk_narrow`` and
their sequencer flops, added on the routed database as in lane-r8) could
not route this lane. Its detailed route stopped in the third pass with
DRT-1231 (no access point) on a pin of a net that the stage had not
touched: ``g_probe[1].g_hyp[1].u_corr/history_q[1][52]`` D, then, after that
net's wire was destroyed and the route run again, on two other history
flops' SI pins, while the violations at the first pass grew from 54 to 106
and 159. It was stopped after the third attempt. The buffers are now added
before global routing (``flow/bsd_lane/clock_port_buffers.tcl``, the lane's
PRE_GLOBAL_ROUTE_TCL), and the lane was routed again from the clock tree
database. The clock-port stage stays in the flow and finds nothing to do.

4 Sign-off
==========

The full ``signoff run signoff/bsd_lane.toml --record -j 8`` on the routed
lane (after the clock-port stage, which found nothing to do) ended in
SIGNOFF PASS with 27 checks passed and 7 not applicable, and wrote the
lane's figures to ``runs/signoff.csv``.

=====================  ==================  ==================
Figure                 lane-r8             lane-r9
=====================  ==================  ==================
Setup WNS (SS)         +1.3 ps             +9.7 ps
Hold WNS (FF)          +6.2 ps (SS)        +2.6 ps
Static drop, VDD/VSS   0.40% / 0.59%       0.61% / 0.57%
Power                  22.7 mW             23.25 mW
Cells (synthesis)      40,022              41,011
Bench runs             15 of 17            17 of 17
Coverage (lines, br.)  not measured        97.0%, 94.8%
Mutants caught         not judged          29 of 30, 18 of 20
DRC                    pass                258 rules, no violation
=====================  ==================  ==================

The drop is judged from the 184 VDD and 192 VSS points where the top feeds
the lane (``signoff/bsd_lane.feeds.toml``, unchanged) and peaks at a
history clock buffer of probe 0. Three mutants survive; a bench check and
a reading of each against the specification show them unreachable from the
ports (the count end at S = 6 moves by two cycles after the sums are
complete, a peak's larger correlation component is never zero, and the
estimator's stored length equals the event's whenever it is read).

5 Top against lane-r9
=====================

The new abstract matched the lane master in the routed top
(``make top-lane-refresh``: 254 pins and 12 obstruction shapes, no
difference), so top-r8's database stands and only its GDS was merged
again. Sign-off runs of the top with lane-r9's views and GDS (``--only``
with their own output folders) passed parasitics, slack (63 of 63),
electrical, clocks, constrained, sdc, equiv, crossings, grid, macros,
routing, gatesim, lvs, bench, coverage (93.37% lines, 90.93% branches),
power (248.9 mW against 244.4 mW with lane-r8) and levels (the lane's run
says PASS; the pending row for it was removed). No full run of the top was
made against lane-r9, so the top's DRC, drop and mutants checks were not
run on this pair.

6 Not run
=========

* The full top sign-off against lane-r9 (about 50 minutes at ``-j 12``)
  and the release runs of both levels.
* The project's own reports (flat timing, clock report, scan shift,
  four-state reset on the netlists, rate switch on the full netlist, SLVT
  share) on lane-r9.
* The lane's hand-off views were written (``make lane-views``), but
  ``make handoff`` was not run again.
