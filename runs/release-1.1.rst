.. ============================================================================
.. release-1.1.rst  Clean-checkout sign-off run and release 1.1
.. ============================================================================

==================================================
Release 1.1: make signoff and the release runs
==================================================

Release 1.0 carries the top of run top-r8, which flat timing fails at two
hold paths and lists with 106 lane input slews over the cells' limit
(``runs/release-r9.rst``). Run top-r9 built the top again from synthesis
against lane-r9's views with the cells' slew limit in the top's flow
constraints, step by step (``runs/top-r9.rst``). This record covers the
first ``make signoff`` from a clean checkout, which rebuilds both levels
from the committed files, and the release runs of lane-r9 and top-r9 at
the same commit, ``34746e8``.

1 make signoff from a clean checkout
====================================

A fresh clone of ``34746e8`` with an empty build folder ran ``make
signoff`` (records by default), and every one of its 20 steps passed. The
machine also held the release runs of section 2 and the reports of section
3. The steps and their times are listed below.

=====================  ======  ========  =====================================
Step                   Status  Time (s)  Note
=====================  ======  ========  =====================================
lane_route             PASS    4,098     synthesis to detailed route, 8
                                         threads
lane_final             PASS    338
lane_clock_port_eco    PASS    248
lane_views             PASS    152       one session a corner
signoff_lane           PASS    1,477     -j 6, beside the top's flow
top_route              PASS    8,664     synthesis to detailed route, 8
                                         threads
top_final              PASS    293
top_pin_bridges        PASS    116
top_bumps              PASS    3
top_vt_eco             PASS    447       35 flavour swaps in wide
signoff_top            PASS    3,012     -j 12, 29 checks
flat-sta               PASS    2,452     cores 0 to 3
clock-report           PASS    1,835     cores 0 to 3
scan-shift-lane        PASS    113       cores 4 to 8
scan-shift-top         PASS    519
reset-xsim             PASS    270
rate-switch-gl         PASS    1,865     cores 9 and 10
vt-share               PASS    4         core 11
channels               PASS    4
handoff                PASS    2,477     cores 12 to 14
=====================  ======  ========  =====================================

The rebuild repeats the step-by-step runs. The lane's three timing views
and its abstract are byte for byte those of lane-r9, and its sign-off
figures equal lane-r9's (setup +9.7 ps, hold +2.6 ps, 15 figures written
to the record unchanged). The top's placed database has the checksum of
top-r9's, the routed timing run before the ECO stage reads the same misses
(slack 59 of 63, electrical 16 of 19), and the ECO stage makes the same 35
swaps and leaves the same slack (+6.4 ps setup, +5.6 ps hold at the flow's
corners). Detailed routing of the top took 97 minutes against top-r9's 80,
with the release runs beside it.

Both sign-off runs end in SIGNOFF PASS: the lane with 27 checks and the
top with 29 (the record check writes the figures and is not applicable).
The top's figures equal those of top-r9's record run (``runs/top-r9.rst``,
section 4): setup +6.4 ps, hold +2.3 ps, DRC clean on 279 windows, LVS 7 of
7, drop 1.22% and 1.06%, 248.9 mW, mutants 28 of 30 and 17 of 20. The
kernel ended the proof job of the top's mutants check, so survivor 91 was
not proved equivalent this time. The project's reports of this run give
the same figures as those of section 3 on the release databases; the
summaries of flat timing are identical line for line, and so are those of the clock report. The whole run took
6 hours 4 minutes, and its summary reads "20 passed, 0 failed".

2 Release runs
==============

``signoff run --release`` ran at both levels in a second clean clone of
``34746e8``, whose record (``runs/signoff.csv``) holds lane-r9's and
top-r9's figures. The lane's run read the lane database of section 1. The
top's run read top-r9's stage-by-stage database, which was complete before
the clean rebuild reached its top, and which section 1 shows to be the same
layout. Both end in SIGNOFF PASS.

==============  ===========  ====  =========  =================================
Level           Commit       -j    Time       Verdict
==============  ===========  ====  =========  =================================
lane (lane-r9)  ``34746e8``  6     28 min     SIGNOFF PASS, 28 checks
top (top-r9)    ``34746e8``  6     88 min     SIGNOFF PASS, 30 checks
==============  ===========  ====  =========  =================================

Both ran beside the top's flow of section 1 (8 threads). The record check
passed at both levels (17 of 17 figures within 2%). Checks with nothing to
judge were frozen, rebuilt and faults at both levels, antenna at both (the
kit has no antenna rules), and macros and levels at the lane.

The top's main figures are given in the next table.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        63 of 63 items; setup +6.4 ps wide, +110.7 ps narrow and shift at
             SS; hold +2.3 ps at FF (shift), +5.6 ps (wide and narrow), +18.3
             ps (shift) and +28.8 ps (wide and narrow) at SS
electrical   19 of 19 items; worst slew 319.4 ps at ``u_merge/_5311_/B2``
clocks       21 of 21 items; sdc 32 of 32; constrained 26 of 26
drc          258 rules on 279 of the die's 1,394 windows, no violation;
             every wire, via, pin and cell of the database in the GDS
lvs          7 of 7 items, 37,382 nets, no short or open
ir           1.22% VDD at ``u_lane7``, 1.06% VSS at ``u_lane0`` (pad model,
             limit 2.25%)
power        248.9 mW (workload, wide, TT), each lane at the 23.25 mW of its
             own run
bench        18 of 18 runs; coverage 93.37% of lines, 90.93% of branches
mutants      28 of 30 (at least 26) and 17 of 20 in control logic (at least
             14); survivors 8, 17, 91, 95 and 104
===========  ===================================================================

The lane's figures equal those of its release run at ``6d03119``: setup
+9.7 ps (wide, SS), hold +2.6 ps (FF), drop 0.61% VDD and 0.57% VSS, 23.25
mW, DRC clean on 36 windows, LVS 7 of 7 with 41,552 nets, bench 17 of 17,
coverage 97.03% and 94.84%, mutants 29 of 30 and 18 of 20 (one more proved
equivalent).

The top's release run was started with its out-of-memory score raised, so
that the kernel would end one of its own jobs before the flow beside it.
It ended both Yosys jobs of the mutants check (exit -9), so no survivor was
tried for equivalence or for differences that no output uses, and the check
passed on the caught counts alone. Survivor 91, which top-r9's record run
proved equivalent, therefore counts as a survivor here. The five survivors
are read against the ports in ``runs/release-r8.rst`` and
``runs/release-r9.rst``.

3 Project reports
=================

The project's own reports were run on the release databases in the clone
of section 2, flat timing and the clock report with the netlists and
parasitics of the two release runs, on six cores beside the top's flow and
sign-off of section 1. Every report passes.

==================  ===========================================================
Report              Result
==================  ===========================================================
flat-sta            66 of 66 limits; setup +6.4 ps (wide, slow), +52.3 ps
                    (narrow and shift, slow); hold +2.3 ps (shift, fast),
                    +2.6 ps (wide and narrow, fast), +8.8 ps (shift,
                    typical), +18.3 ps (shift, slow)
clock-report        lane 42 of 42, block 48 of 48 limits; insertion 536.8 ps
                    wide and 533.1 ps narrow, skew 37.2 ps in a lane, 81.0 ps
                    and 82.1 ps across the block (slow)
vt-share            SLVT 24.68% of the lane, 30.17% of the top, 25.21% of the
                    block
channels            pass
rate-switch-gl      14.13 clk_narrow cycles at worst, 270 reports and 260
                    commands checked, none lost; time base 4.13 to 6.45 tu
                    lost per switch to narrow, 1.52 to 2.81 tu to wide
scan-shift-lane     6,555 of 6,555 scan flops on 2 chains, pass
scan-shift-top      57,203 of 57,203 scan flops on 18 chains, pass
reset-xsim          lane RTL, top RTL, lane netlist and top netlist pass
handoff             GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
                    of each mode for both levels, with manifests; clock
                    reports pass
==================  ===========================================================

Flat timing lists one slew over the cells' 320 ps, at the slow corner only:
``u_lane6/hold5181/A`` at 320.14 ps, on a lane configuration input. Top-r8
with lane-r9 listed 106 such pins, up to 564 ps. Its list of violators at
the fast corner also holds 2,945 output pins under the fast Liberty's
minimum capacitance (5.76 fF), as did the flat runs on the release 1.0
databases and on top-r9 before it; neither flat
timing nor sign-off judges minimum capacitance, and they were not examined
further.

4 Not run and open
==================

* The back-annotated scan simulation of review finding RC1 was not run.
* CI is not within its 20 minutes: its floor is the top's mutants check,
  whose proof netlist alone takes one single-threaded Yosys step of about
  26 minutes.
* The lane's timing view still reads paths at its pins better than flat
  timing (``flat_view_gap``); with top-r9 flat timing passes, so the gap
  costs no limit at this release.
