.. ============================================================================
.. release-r8.rst  Release runs of lane-r8 and top-r8
.. ============================================================================

==========================================
Release runs of lane-r8 and top-r8
==========================================

``signoff run --release`` was run at both levels on the final databases:
lane-r8 in every lane, and top-r8 after the flavour-swap ECO stage. The
release bars make every open item a failure, so a level passes only with
every check passing. Neither level passes.

1 Runs
======

The runs are listed below. Each ran with the machine to itself apart from
the runs named in section 4.

==============  ==========  ====  =========  ======================
Level           Commit      -j    Time       Verdict
==============  ==========  ====  =========  ======================
lane (lane-r8)  ``19fd94f``  8     22 min     SIGNOFF FAIL
top (top-r8)    ``8580c4e``  12    49 min     SIGNOFF FAIL
==============  ==========  ====  =========  ======================

The lane's inputs are the same at ``8580c4e``: the later commits change the
top's bench, records and documents only.

2 Lane
======

24 checks pass, among them slack (setup +1.3 ps, hold +6.2 ps), drc, lvs,
equiv, rtl, crossings and ir. The lane is now fed where the top's M7
straps land on its M6 pins (``make lane-feeds``, 184 VDD and 192 VSS
points written for ``u_lane4``, whose pins run up to 11.6 um from a via),
and reads 0.40% VDD and 0.59% VSS against its 0.75% share; fed over every
point of its pins it read 0.36% and 0.38%. The failed checks are listed
below.

===========  ===================================================================
Check        Result
===========  ===================================================================
bench        15 of 17 runs pass; ``test=period`` (review finding RV4, 4 of 8
             reports carry the other length of their pilot pair at 1% off S)
             and ``test=normal_pilots`` (RV5, the last pilot window of a
             normal frame 126 tu early) fail
gatesim      20 of 24 items pass; the same two runs fail on the synthesized
             and the final netlist
coverage     not measured, because ``test=period`` does not pass
mutants      not judged, because ``test=period`` does not pass with no
             mutant on
===========  ===================================================================

Without the release bars these four checks stand on the pending rows of
``signoff/pending`` and the lane's verdict is OPEN.

3 Top
=====

29 checks pass, and only ``levels`` fails, because the lane's run says
FAIL. The table gives the main figures.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        setup +5.2 ps wide, +84.3 ps narrow, +150.7 ps shift at SS;
             hold +0.7 ps at FF (every mode), +21.8 ps at SS
electrical   19 of 19 items, no slew or capacitance pin over its limit
clocks       21 of 21 items, pulse width and clock gating in every mode
sdc          32 of 32 items
drc          258 rules on 279 of the die's 1,394 windows, no violation;
             every wire, via, pin and cell of the database in the GDS
lvs          7 of 7 items
ir           1.19% VDD at ``u_lane7``, 1.04% VSS at ``u_lane0`` (pad model,
             limit 2.25%)
power        244.4 mW, each lane at the 22.7 mW of its own run
coverage     93.96% of lines, 90.77% of branches
mutants      28 of 30 (at least 26) and 16 of 20 in control logic (at
             least 14); survivors were not tried for equivalence (section 4)
levels       fail: the lane's run says FAIL
===========  ===================================================================

Six mutants survived the top's benches. They are listed below with what
a reading of the RTL, the specification and the testbench gives on each
(no simulation was run for this reading).

======  ========  =============================================================
Number  Draw      Change
======  ========  =============================================================
8       all       ``bsd_packer.sv:107``, bit 77 of an entry stuck at 1 when
                  ``u_lane6``'s packer takes ``report0``
16      all       ``bsd_clk_or.sv:12``, ``u_lane4``'s test-clock gate output
                  stuck at 0 at its mux OR
96      control   ``bsd_frame_track.sv:182``, ``search_done`` inverted in the
                  ``missed`` logic of ``u_lane1``'s probe 0
97      control   ``bsd_table.sv:195``, ``copy_write_skip | external_hits_copy``
                  inverted in ``u_table1``
100     control   ``bsd_table.sv:89``, ``init_busy`` stuck at 0 in
                  ``u_table2``'s ``apb_reject``
109     control   ``bsd_corr.sv:73``, ``partial_valid`` stuck at 1 in the reset
                  branch of ``u_lane1``'s probe 1, hypothesis 1
======  ========  =============================================================

============  ===============================================================
Survivor      Reach at the top's ports
============  ===============================================================
8             a report waiting in the packer's fourth entry leaves with its
              peak time 2^22 tu high, so its command never comes; the fourth
              entry fills only when the lane's link stays shut for about a
              frame, which no specified sequence seems to allow
16            in ``test_mode`` lane 4 gets no clock, so ``clk_ack[4]`` stops
              and a rate switch never ends; only a change of ``test_mode``
              during operation shows it, which the interface does not allow,
              and the project's scan simulation of the netlist covers the
              test clock
96            a locked probe on the longest frame length (index 15) drops to
              idle at a second missed SOF; a case with an absent SOF, a good
              one, another absent one and a good one shows it, and none of
              the top's cases drops an SOF while locked
97            a report written while the commit's copy holds back a word
              makes the copy skip or overwrite the wrong word; a check of the
              shadow table after a commit during input-1 reports shows it
109           the correlator's fill count and noise floor advance without
              samples; a probe left idle for at least 512 cycles before its
              first SOF may show it, which no top case does
100           table 2 grants an APB access during its initialization; only a
              ``rst_n`` pulse shorter than its specified minimum that meets a
              crossing ``TBL_CMD`` could show it, since ``bsd_apb`` refuses
              such accesses itself
============  ===============================================================

Survivors 96, 97 and 109 therefore need new tests, and 8, 16 and 100
appear unreachable from specified inputs at the top (8 with less
certainty).

A check for survivor 97 was tried inside the run ``tables``: every record
of input 1 but record 7 was stored before the feed and read back after the
commit beside input 1's report writes. It passed on the correct RTL, but
its 255 reads delayed the run's later steps, so two existing checks of the
run failed on their timing (a later report reached record 3 of input 0
first, and a command wave fell after ``rst_n``). It was not kept, and the
mutant was not run against it. Reading only the records that the copy
reaches while input 1's reports land is the next step.


4 Memory and the mutants check
==============================

The top's mutants check runs two Yosys jobs side by side on the flattened
top, one proving mutants equivalent and one sorting survivors. On this
machine (48 GB) they reach about 20 GB and 28 GB, beside the sign-off
process itself (7 GB) and the DRC windows, and the kernel ended one of
them in each of the three release attempts: the first beside a hand-off
run, the second and third with the machine to itself apart from sign-off.
The check then judges the mutants without that job's results, as sign-off
states for an analysis that does not finish. In the recorded run the proof
job was ended, so no survivor was tried for equivalence, and the check
passed on the caught counts alone.

The first attempt at the top was stopped to take out the hand-off run.
The second ran at commit ``64edf8f``, whose top bench read ``time_now``
inside the design for review finding RV11. Sign-off's design check failed
that (``bench/inside``), and the bench did not build against the flattened
design of the mutants check or the netlists of gatesim, power and ir. The
monitor was taken out at ``8580c4e`` and the third attempt is the one
recorded above.

5 Timing views against flat timing
==================================

Flat timing stays the reference for the probe paths (section 7 of the
top-r8 record). One more cause was tried on the lane's slow view at SS: a
view written with ``set_input_transition 63`` on the lane's inputs moved
every input check arc by about 20.7 ps (``cfg_rate_mode`` setup from
-57.4 to -36.7 ps, hold from 86.6 to 65.9 ps), while a view written with
the 5% derates set as well was identical to the one without them. The
input slew can therefore be carried into the view, but one scalar serves
setup and hold, and the same slew that makes setup agree with flat timing
makes hold optimistic at faster pins. The views were not changed, and the
budget between the levels (review finding PW2) is still the lane's 15 ps
minimum probe delay.

6 Not run
=========

* ``make signoff`` from a clean checkout, which rebuilds both levels from
  synthesis, was not run.
* The back-annotated scan simulation of review finding RC1 was not run;
  the project's scan simulation is zero-delay.
