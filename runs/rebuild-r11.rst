.. ============================================================================
.. rebuild-r11.rst  make signoff from a clean checkout of lane-r11 and top-r11
.. ============================================================================

==========================================================
make signoff from a clean checkout of lane-r11 and top-r11
==========================================================

lane-r11 and top-r11 (``runs/lane-r11.rst``, ``runs/top-r11.rst``) were
built stage by stage, and the top's lane-pin hold step was run on the
database after the flavour-swap stage's other seven swaps. This record
covers one ``make signoff`` from a fresh clone of ``d4a682e`` with an empty
build folder, which rebuilds both levels from the committed files, signs
them off with ``--record`` and runs the project's reports. Nothing else ran
on the machine while it ran. The clone has no lock folder beside it, so
sign-off's ``lock`` check was not applicable there (as in CI); the
stage-by-stage runs of lane-r11 and top-r11 compared the lock and passed
it.

1 Steps
=======

The summary of the run reads "20 passed, 0 failed", after 5 hours 10
minutes (18,614 s).

=====================  ======  ========  =====================================
Step                   Status  Time (s)  Note
=====================  ======  ========  =====================================
lane_route             PASS    4,455     synthesis to detailed route, 8
                                         threads
lane_final             PASS    311
lane_clock_port_eco    PASS    235
lane_views             PASS    127       one session a corner
signoff_lane           PASS    1,723     -j 6, beside the top's flow
scan-shift-lane        PASS    78        after the lane's sign-off
top_route              PASS    8,318     synthesis to detailed route, 8
                                         threads; detailed route 1 h 42 min
top_final              PASS    267
top_pin_bridges        PASS    112
top_bumps              PASS    4
top_vt_eco             PASS    394       7 swaps in wide, lane-pin hold step
                                         1 swap
signoff_top            PASS    3,595     -j 8, beside the reports
flat-sta               PASS    2,033     cores 0 to 3, once sign-off's
                                         parasitics check ended
clock-report           PASS    1,592     cores 0 to 3, after flat-sta
scan-shift-top         PASS    386       cores 11 and 12
reset-xsim             PASS    192       cores 11 and 12
rate-switch-gl         PASS    1,112     cores 9 and 10
vt-share               PASS    3         core 13
channels               PASS    3         core 13
handoff                PASS    2,150     core 14
=====================  ======  ========  =====================================

2 What the rebuild gives
========================

Lane. The database is not byte for byte lane-r11's (the tree stage's
detailed placement mirrors one cell differently, ``runs/lane-r11.rst``,
section 5), but its netlist and abstract are, its slow view is byte for
byte lane-r11's, and its fast and typical views hold the same lines as
lane-r11's in another order. Its sign-off passed with 26 checks (lock not
applicable) and lane-r11's 15 figures, so ``runs/signoff.csv`` did not
change: setup +14.1 ps, hold +5.5 ps, 5,851.4 um2, 23.42 mW, 42,606 cells.

Top. The placed, tree, globally routed and detailed-routed databases have
the checksums of top-r11's. The flavour-swap stage made the seven swaps for
slew in wide and the lane-pin hold step's one (``input53``, LVT to RVT, for
``u_lane0/scan_in[0]`` at +4.6 ps), in one stage from the same routed
timing run, and the final database and netlist equal top-r11's after its
lane-pin hold step byte for byte. Its sign-off passed with 28 checks (lock not
applicable) and top-r11's 15 figures, so ``runs/signoff.csv`` did not
change: setup +9.5 ps (wide, SS), hold +1.6 ps (shift, FF), electrical 19
of 19, DRC clean on 279 windows, LVS 7 of 7, 250.2 mW, 29,006 cells. The
routed timing run ahead of the flavour-swap stage failed its electrical
check (16 of 19), as it does by design; the stage reads its parasitics and
its verdict is not judged. Detailed routing took 1 h 42 min, with 13,551
violations after its first pass, as in top-r11.

Reports. Flat timing passed 66 of 66 limits, and its summary equals
that of top-r11 after the lane-pin hold step line for line but for the
times of its notes: setup +9.5 ps (wide, slow), hold at the fast corner
+1.3 ps in shift and +2.7 ps in wide and narrow. The clock report's
summary equals top-r11's likewise (48 limits passed; insertion 503.7 ps in
wide, lane skew 36.0 ps). Scan shift passed at both levels (2,842 and
27,328 scan flops on their chains), as did the four-state reset, the
full-netlist rate switch (13.82 clk_narrow cycles at most, 198 reports and
189 commands checked), the SLVT share (24.26%), the channels (widest
11.106 um) and the hand-off views, which stay in the run's build folder.
