.. ============================================================================
.. lane-r11.rst  Lane with the report mode and pilot scrambling mended
.. ============================================================================

=====================================================================
Run lane-r11: report mode of the peak and pilot products descrambled
=====================================================================

lane-r11 is the lane of commit ``ae90d17`` taken from synthesis through
the flow at 8 threads in the frozen outline, with lane-r10's flow (scan
followers). Its RTL mends two faults of release 1.1's lane.

1 Faults and fixes
==================

A report finished across a rate switch carried the new rate mode. The
estimator took ``report_mode`` from the lane's configuration register
when it accepted the event, and that register changes one cycle before
the restart, which is registered from the change. In the lane bench's new
test ``mode_at_peak`` (sof_standard, clk_sel 0 to 23 lane cycles after the
first report's peak event, cfg_rate_mode one clk_narrow cycle after
clk_ack) the RTL of ``706d1cd`` lost the report at delays 0 to 14 and
sent it at delay 15 with mode 1::

    got      probe 0 mode 1 kind 0 lost 0 len 12 spc 2 ang 0 rate 32768 int 16560 ...
    expected probe 0 mode 0 kind 0 lost 0 len 12 spc 2 ang 0 rate 32768 int 16560 ...

The lane now captures mode, record and center with each peak that is not
in the cycle of a configuration change or of its restart, and the
estimator takes the mode of the peak. With it, 15 delays lose the report
and 9 keep it with mode 0. The same gap let a peak in the change cycle set
the record and center of a report still in flight; the new case
``change_at_peak`` and the test of the same name cover it.

The pilot-aided angle was wrong on standard frames. The estimator summed
the pilot products as they arrived, but every symbol after the PLHEADER is
scrambled (EN 302 307-1, section 5.5.4), so each product carried a quarter
turn of the scrambling sequence. The test cases never scrambled the frame.
On the new case ``pilot_scrambled`` (noiseless short frames with pilots,
S = 2, zero offset) the RTL of ``706d1cd`` gave::

    got      probe 1 mode 0 kind 1 lost 0 len 11 spc 2 ang -33 rate 32768 int 22392 ...
    expected probe 1 mode 0 kind 1 lost 0 len 11 spc 2 ang 0 rate 32768 int 22392 ...

Each estimator now holds the two 18-bit m-sequences of scrambling code 0,
which step to the first pilot symbol after each frame's start, once at
each symbol boundary inside a window (tracked exactly from the start
edge's quotient and remainder) and over the rest of each 1,476-symbol
period after a window, and turns each window product back by
j^-(R(i) - R(i-1)) before it is summed (specification 4.6). The model does
the same from the sequences' definition, and the case generator now
scrambles every frame, so every case was generated again.

2 Flow
======

=============================  ============  ============
Figure                         lane-r10      lane-r11
=============================  ============  ============
Synthesized cells              41,011        42,606
Synthesized area               5,302.1 um2   5,514.8 um2
Utilization at the floorplan   50.50%        52.59%
Utilization placed             49.38%        51.58%
Scan flops, followers          2,638, 3,917  2,842, 3,919
Hold buffers after the tree    1,347         1,404
Detailed route                 29 min        31 min
=============================  ============  ============

The estimators grew by 198.8 um2 at synthesis (``make area-table``: 966
flops and 1,196.0 um2 for both, against 997.2 um2), of which 59.5 um2 are
flops. The floorplan check fails the lane's 52% by 0.59 points, and the
miss is listed in ``signoff/pending``: the outline stays frozen at
lane-r8's core, on which the locked die area and the top's floorplan rest.
Detailed routing left no violation after 31 minutes (10,390 after the
first pass).

3 Sign-off
==========

``signoff run signoff/bsd_lane.toml --record -j 6`` ended in SIGNOFF PASS
with 27 checks passed and 7 not applicable, beside the top's flow. The
``rtl`` check, which failed on lane-r10's followers in the earlier version
of the command, passed (6,810 of 6,846 registers' next states proved equal
to the RTL, 113 of 113 outputs), so its pending row was removed. The bench
and the mutants check ran while tests were being added, so they were run
again on the committed tests (section 4).

=====================  ==================  ==================
Figure                 lane-r10            lane-r11
=====================  ==================  ==================
Setup WNS (SS)         +28.3 ps            +14.1 ps
Hold WNS (FF)          +4.8 ps             +5.5 ps
Cell area              5,601.2 um2         5,851.4 um2
Power (workload, TT)   22.82 mW            23.42 mW
Static drop, VDD/VSS   0.59%               0.52%, 0.59%
Wire length            139,531 um          148,550 um
Timed endpoints        27,967              29,197
Coverage               97.0%, 94.8%        97.5%, 95.8%
Mutants caught         29 of 30, 18 of 20  27 of 30, 19 of 20
DRC, LVS               pass                pass
=====================  ==================  ==================

The worst setup path runs from ``rpt_ready`` to the packer's report word,
and the worst hold path (FF) inside a correlator history. The routed
lane's scan shift (``make scan-shift-lane``) passes both chains, 3,380 and
3,381 flops long.

4 Mutants
=========

The new expressions moved the mutants check's draw. Its first run on the
new RTL left 3, 6, 13, 20, 100 and 104. Survivor 104 (``state == ARMED``
held at 1 in the tracker's store decision, probe 1) and survivor 6 (the
peak capture without its change term) now fail the new cases
``foreign_peak`` and ``change_at_peak``, each seen failing on a hand-made
copy of the mutant. Survivor 13 (tap address bit 4 of S = 6 on probe 1's
second correlator) survives the new case ``six_second``: hand-made
copies of that mutant at each tap k = 0 to 24 fail the bench for 19 of
them and pass for k = 1, 4, 6, 9, 13 and 18, so the drawn tap is likely
among those six. Survivors 3 and 100 are lane-r9's (unreachable, record
``lane-r9.rst``). Survivor 20 (tap address bit 0 at S = 5) reads the next
sample of the same symbol, which no case separates.

5 Clean rebuild, stopped after the lane
=======================================

A ``make signoff`` from a clean checkout of ``853365d`` (build folder
empty, 8 threads as in lane-r11) passed its lane route in 4,455 s, beside
other runs, and was then stopped, since the whole run would not have ended
in the time left. Its synthesis, floorplan and placement databases equal
lane-r11's (the flow's database hash after detailed placement,
``4d0758d0beecb23fff58``, is the same). The tree stage differs: its last
detailed placement mirrored 13,745 instances against lane-r11's 13,746,
with the same wire length before and after to 0.1 um, so the global route
differs by 6 vias (337,670 against 337,664) and the detailed route is not
the same database. The rebuilt lane was then taken through
``make lane-final`` and ``make lane-clock-port-eco`` and read by
``signoff run --only parasitics,slack,electrical`` (own output folder):
all three pass, with setup +14.1 ps and hold +5.5 ps as in lane-r11
(0.014136 ns and 0.005503 ns), and the routed wire length is lane-r11's
148,550 um. No other check ran on the rebuilt lane. So a rebuild can
differ from the runs built step by step in small ways from the tree on;
its figures have to be read from its own sign-off.
