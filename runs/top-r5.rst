.. ============================================================================
.. top-r5.rst  Top clock tree, input buffers and both modes in the flow
.. ============================================================================

=========================================================
Run top-r5: shorter top tree, input buffers at their pins
=========================================================

top-r5 starts from top-g16's placement and changes the clock-tree step and
the flow's constraints. The changes were chosen from three trials on
copies of that placement, run through the tree and global route only.

1 Causes
========

On top-g16 at global route the corner pins reached the output of the top's
mux at 394 ps (slow corner), and the tree behind it added 250 to 320 ps in
six buffer levels (BUFx12, four BUFx8, BUFx12), with two buffers in series
on each 58 um first-level branch. The top's registers sat 646 to 714 ps after
the corner pins. The latest were the SRAMs and the flops on their leaves,
because an SRAM clock pin (25 fF) loads a leaf as much as a whole leaf of
flops. The placer had also left 59 input buffers 20 um or more from their
pins, ``rt_ready``'s 190 um away, so the port's own driver took the long
net (120 ps).

2 Trials
========

Each trial keeps the changes of the one before. Latency is that of the
top's registers at the slow corner with global-route parasitics, setup the
flow's own figure after its repair at global route.

=====  ==============================================  ================  ======  =================
Trial  Change                                          Latency (ps)      Spread  Setup WNS / TNS
=====  ==============================================  ================  ======  =================
g16    none                                            646.3 to 713.7    67.4    -35.8 / -3,801
T1     input buffers to their pins; BUFx16f and        565.6 to 621.8    56.3    -4.0 / -15.1
       BUFx12, one per 100 um
T2     each SRAM on a leaf buffer of its own            561.8 to 617.0    55.2    -0.003 / 0
T3     SLVT tree buffers                               537.6 to 590.8    53.1    -12.6 / -169.6
=====  ==============================================  ================  ======  =================

Only T3 keeps every top register within 600 ps in both modes. With LVT
buffers the west end of the strip stayed at 605 to 609 ps. The tree's
buffers are under 1% of the top's cells, so the SLVT share moves little.

The trials also showed that the narrow mode missed hold on ``clk_ack`` in
the top's mux by 273 ps in g16 and 186 ps in T3: the flow's SDC timed the
wide mode only, as the lane's did before lane-r7.

3 Changes in top-r5
===================

* T3's tree: input buffers at their pins (except probe pins, which lie
  under the lanes), BUFx16f and BUFx12 SLVT one per 100 um, a leaf buffer
  for each SRAM.
* The flow's SDC covers both functional modes, as the lane's does:
  clk_wide, clk_narrow and tclk are physically exclusive, and the port
  budgets count against both functional clocks.
* The trunks keep the default width with double spacing (see top-g16).

4 Route and fixes on the routed database
=========================================

top-r5 ran from the tree through detailed routing at 8 threads. Global
route had no overflow, and the flow's own figures there were -18.7 ps of
setup (104 endpoints, TNS -757 ps) and +0.025 ps of hold after 361 hold
buffers. Detailed routing took 74 minutes (15.4 GB) and ended with no
violation.

Sign-off then found the same fault as on top-g16b: five write-data nets of
``u_table3``'s flipped SRAM (``u_sram_a``, orientation FN) open at the
macro's pins. On each, the router's wire to the other SRAM of the pair
starts one via beside the pin, 152 nm away (905 nm for ``wd_in[20]``), and
never reaches it, although the router reported no violation::

    u_table3/shadow_wdata\[22\]  NEW M4 ( 373980 169644 ) ( 381900 * 0 )
    u_table3/shadow_wdata\[23\]  NEW M4 ( 373828 169932 0 ) ( 381900 * 0 )

``flow/bsd_top/pin_bridges.py`` (``make top-pin-bridges``) looks for every
macro pin whose net has no wire over it, extends the nearest wire end on the
pin's layer and track to the pin's centre, as the neighbouring pins are
reached, after checking that no other net's wire or strap lies within
spacing of the new segment, and streams the GDS again. It stops on any
macro pin that it cannot bridge. It bridged the five pins and found no
other. Run with a spacing of 300 nm, it refused all five, naming the
neighbour each would meet.

A script that copied the lane's obstructions from the current lane
abstract into the database was tried and dropped: the database keeps the
old boxes beside the new ones, so sign-off's ``macros`` check saw both.
The layout keeps the abstract it was floorplanned with (below).

5 Sign-off
==========

``signoff run signoff/bsd_top.toml --record -j 8`` on top-r5 with the pin
bridges, at commit ``a104ddb``, ended in SIGNOFF OPEN (not signed off): 25
checks pass, and macros, ir, slack and electrical are open. drc took 77
minutes of the run. The entries added since
top-g16b's run (scan under ``[[inserted]]``, the merge buffers under
``[[retimed]]``, the crossing entries, the shift-mode bound on ``clk_sel``)
took equiv, rtl, crossings and the shift setup miss off the list, and the
bridges took routing, parasitics and LVS off it.

=============  ====================================  ====================================
Check          top-g16b                              top-r5
=============  ====================================  ====================================
equiv          4,763 registers differ                pass
rtl            4,099 registers differ                pass (16 points on random runs)
crossings      12,576 unlisted                       pass
routing, lvs   5 opens                               pass
parasitics     5 nets partial                        pass
clocks         slew 64.2 ps at TT                    pass
slack          setup -75.5 ps, hold -244 ps          setup -5.7 ps, hold -27.0 ps
ir             3.26% VDD, 2.77% VSS                  3.92% VDD, 3.07% VSS
electrical     158 slew pins, 272 ports              165 slew pins, 272 ports
macros         lane obstructions 36 nm apart         the same
=============  ====================================  ====================================

The remaining misses:

* Setup -5.7 ps at the slow corner in wide mode, five endpoints from
  ``u_merge/full`` to ``out_report``.
* Hold at ``probe_valid[0]`` into ``u_lane0`` (-9.0 ps wide, -15.8 ps
  narrow at the slow corner). The top's probe ports reach the lane pins
  with no cell between, so the 15 ps minimum that the lane's constraints
  take for the probes is not given by the top's route there, as lane-r7b
  had assumed. The same ports fail ``electrical``'s port-buffer item.
* Hold on scan shift paths between ``u_cfg`` and ``u_apb`` in shift mode
  (-27.0 ps at the slow corner, 80 endpoints), and on SI paths inside
  ``u_table3`` at the fast corner in wide mode (-6.3 ps, 31 endpoints).
* Static drop of 3.92% on VDD at the strip's tree buffers (331.9, 152.0 um)
  and 3.07% on VSS at an SRAM leaf buffer, against 2.25%. The SLVT tree
  draws more there than top-g16b's LVT tree.
* 165 pins over the slew limit at the slow corner, worst
  ``u_cfg/_2214_/Y`` at 487 ps.
* The lane abstract in the database starts its obstructions 36 nm higher
  than the current lane-r7 abstract (1.057 against 1.021 um), since the
  top was floorplanned with an earlier lane build. Pins and outline agree.

6 Project reports on top-r5
===========================

======================================  ======================================  ============
Report                                  Result                                  Verdict
======================================  ======================================  ============
``make scan-shift-top``                 55,907 of 55,907 scan flops on chains,  pass
                                        3,358 shift cycles
``make rate-switch-gl``                 20 switches and 6 overtaken pairs,      pass
                                        worst 14.13 clk_narrow cycles, 270
                                        reports checked, none lost
``make vt-share``                       SLVT 24.05% of the block                pass
``make channels``                       every plain channel within 12 um        pass
``make clock-report``                   insertion 645.0 ps (wide) and 641.8 ps  fail
                                        (narrow) from the corner pins at the
                                        slow corner; skew 42.3 ps in a lane,
                                        128.8 ps across the block; 44 of 48
                                        limits pass
======================================  ======================================  ============

The clock report read the sign-off parasitics of the bridged database. At
the typical corner the block reads 500 ps and 91.9 ps, at the fast corner
418 ps and 69.9 ps. The lanes' registers set the insertion: lane-r7's tree
takes 353 ps after the lane pins at the slow corner. The lane tree of lane-r8 is the fix, to be built
with the next top run.

7 Flat timing
=============

``make flat-sta`` read top-r5's netlist and sign-off parasitics with the
lane-r7 netlist and parasitics in every lane instance, in one sta session
per mode and corner. The table gives the worst slack in ps and the number
of failing endpoints.

=========  ===========  ==================  ==================
Mode       Corner       Setup               Hold
=========  ===========  ==================  ==================
wide       slow         -15.4 (27)          -17.2 (1)
wide       typical      +74.2               -12.3 (1)
wide       fast         +110.9              -9.4 (29)
narrow     slow         -15.4 (22)          -24.0 (2)
narrow     typical      +149.0              -20.1 (2)
narrow     fast         +232.9              -17.4 (30)
shift      slow         -15.4 (22)          -26.9 (80)
shift      typical      +149.0              -17.8 (64)
shift      fast         +232.9              -13.9 (103)
=========  ===========  ==================  ==================

The setup misses are the asynchronous bound on ``rst_n``: from the port
through a lane's link gating to ``u_packer/rpt_data`` inside the lane it
takes one clk_wide period plus 15.4 ps. Sign-off at the top sees only the
lane's view of that path and passes it. The hold misses in the functional
modes are ``probe_valid[0]`` into ``u_lane0``'s probe register, as in
sign-off but 8 ps worse flat, and in shift the SI paths between ``u_cfg``
and ``u_apb``. The first run of the flat script read -4,249 ps on
``presetn`` to ``pready``, because the flat constraints lacked the top's
port-to-port reset bounds; they were added (commit ``06c2861``) before the
run above.

8 Not run or not checked
========================

* The pin-bridge stage first left the flow's netlist and SPEF older than
  the bridged database, which the hand-off refuses. It now writes both
  again (``flow/bsd_top/bridge_views.tcl``: the netlist came out identical,
  the SPEF differs in the five bridged nets), and the top's hand-off was
  built from them. Its clock report fails on insertion, as the project's
  report does.
* No ECO was made for the remaining setup and hold misses: the probe ports
  need buffers in the channels beside the lanes, which a metal-only change
  cannot give, and the five setup endpoints were left for the next run.
* The four-state reset simulation covers the lane netlist only.
