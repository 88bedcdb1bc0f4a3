.. ============================================================================
.. top-r9.rst  Top built from synthesis against lane-r9
.. ============================================================================

==========================================
Top-r9: the top from synthesis with lane-r9
==========================================

The released top-r8 was repaired against lane-r8's timing views. Flat
timing of the release found two misses that sign-off does not see, because
sign-off times the lanes through their views (``runs/release-r9.rst``,
section 4): hold at the fast corner from lane 3's report outputs into the
merge buffer (-2.7 ps narrow, -5.0 ps shift), and slews up to 564 ps at 106
lane configuration inputs. Top-r9 takes the top through the steps of
``make signoff`` from synthesis against lane-r9's views, in a clean clone of
``6d03119`` with one change: the top's flow constraints set the cells'
320 ps slew limit on the design (commit ``0d33eec``).

1 Cause and fix of the input slews
==================================

The lane's view has no slew limit on its input pins, so repair_design left
the nets that one top buffer drives to four lanes unbuffered: the
configuration nets run several hundred um on the lower layers. On the
placed top of this run the placement estimate read 255 lane input pins over
320 ps (worst 616 ps). With ``set_max_transition 320 [current_design]`` and
one repair_design on the same database, none was over (worst 309 ps), for
319 more cells. The flow then placed those buffers itself.

2 Run
=====

The flow ran at 8 threads with the machine shared with one report run. The
stages and their main figures are listed below.

=======================  ====================================================
Stage                    Result
=======================  ====================================================
synthesis to placement   1,419 buffers in 666 nets from repair_design
clock tree               4,205 hold buffers
global route             no overflow, 536,779 um; 137 repair buffers and 74
                         hold buffers
detailed route           80 minutes, 13,251 violations after the first pass,
                         0 after the seventh
routed timing (signoff   setup -18.2 ps wide SS (4 endpoints), hold -0.4 ps FF
``--only``)              (1 endpoint), 30 slew pins in ``u_merge`` (359 ps)
flavour-swap ECO stage   35 swaps in wide, none in narrow or shift
timing after the ECO     slack 63 of 63 (setup +6.4 ps, hold +2.3 ps),
(signoff ``--only``)     electrical 19 of 19, clocks 21 of 21, sdc 32 of 32,
                         constrained 26 of 26
=======================  ====================================================

The run took 2 hours 25 minutes from synthesis to the timing run after the
ECO stage.

3 Flat timing
=============

Flat timing was run at the slow and fast corners in all three modes, with
the netlists and parasitics of the timing run after the ECO stage and of
the lane's release run. The typical corner was not run. Every one of the
48 limits of these six sessions passes. The table compares the figures
with the release.

==================================  =============  =============
Figure                              top-r8 (rel.)  top-r9
==================================  =============  =============
setup, wide, slow                   +5.2 ps        +6.4 ps
setup, narrow and shift, slow       +15.9 ps       +52.3 ps
hold, every mode, slow              +21.8 ps       +18.3 ps
hold, wide, fast                    +0.1 ps        +2.6 ps
hold, narrow, fast                  -2.7 ps        +2.6 ps
hold, shift, fast                   -5.0 ps        +2.3 ps
lane input pins over 320 ps, slow   106 (564 ps)   1 (320.1 ps)
lane input pins over 320 ps, fast   51             0
==================================  =============  =============

The one pin left is ``u_lane6/hold5181/A`` at 320.14 ps, 0.14 ps over, at
the slow corner.

The clock report on the same netlists and parasitics passes all 90 of its
limits (lane 42, block 48): insertion 536.8 ps wide and 533.1 ps narrow,
37.2 ps of skew in a lane, and 81.0 ps and 82.1 ps across the block at the
slow corner (85.1 ps and 93.7 ps on the release).

4 Sign-off
==========

The full ``signoff run --record`` on top-r9 (at -j 12, 48 minutes, with the
clock report beside it on three cores, commit ``d9d791a`` whose top bench
has the case ``flag_lanes``) ends in SIGNOFF PASS with 29 checks; the
record check wrote the figures to ``runs/signoff.csv``. The table gives the
main figures.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        63 of 63; setup +6.4 ps wide, +110.7 ps narrow and shift at SS;
             hold +2.3 ps at FF (shift), +5.6 ps (wide), +28.8 ps at SS
electrical   19 of 19; worst slew 319.4 ps in ``u_merge``
drc          258 rules on 279 windows, no violation
lvs          7 of 7
ir           1.22% VDD at ``u_lane7``, 1.06% VSS at ``u_lane0`` (pad model)
power        248.9 mW
bench        18 of 18; coverage 93.37% of lines, 90.93% of branches
mutants      28 of 30 and 18 of 20 (survivor 91 proved equivalent);
             survivors 8, 17, 95 and 104
===========  ===================================================================

Sign-off proved survivor 91 equivalent, as its reading in
``runs/release-r9.rst`` gives. Its proof job was ended by the kernel
again, so the other survivors were not tried.

5 Not yet run
=============

* The typical corner of flat timing, and the project's other reports on
  top-r9.
* ``make signoff`` from a clean checkout, which would rebuild lane-r9 and
  top-r9 and run every check; top-r9's steps were run one by one here.
* No release run of top-r9; it is not released.
