.. ============================================================================
.. top-r6.rst  Top rebuilt with the lane-r8 tree and probe buffers
.. ============================================================================

==========================================================
Run top-r6: lane-r8 views, probe buffers, denser strip grid
==========================================================

top-r6 takes the top from top-r5's synthesis through the whole flow again,
against lane-r8's views. It is the first top floorplanned with the current
lane abstract, and it carries the fixes that top-r5's sign-off asked for.

1 Changes
=========

=========================================  ==========================================
Change                                     Cause in top-r5
=========================================  ==========================================
lane-r8 views (tree behind the mux)        clock insertion 645 ps, skew 128.8 ps
probe buffers in the strip at the lane     272 ports without a buffer, hold -15.8 ps
pins (``flow/bsd_top/probe_buffers.tcl``)  at ``probe_valid[0]``
M5 straps at 2.7 um in the strip           drop 3.92% VDD at the strip's tree buffers
bump pads of 16 um (``scripts/bumps.tcl``) single feed points read the straps'
                                           spreading resistance as drop
setup margin 10 ps, hold margin 10 ps,     setup -5.7 ps, hold -27.0 ps on shift
slew margin 20%                            paths, 165 slew pins at SS
=========================================  ==========================================

Two trials on the way were stopped at the tree step. With the probe
buffers as fixed BUFx2 RVT cells the flow read -101 ps of setup at the
north lanes' probe pins, and with a hold margin of 25 ps the tree step found
6,222 endpoints to repair, most of them fast-corner paths with small
positive slack (a count on the unrepaired tree gave 16,509 endpoints within
25 ps at the fast corner and 596 at the slow one). Both were changed before
the run below.

2 Flow
======

The figures below are the flow's own, at the slow corner, from the tree
step on (8 threads).

======================  ===========================================
Step                    Result
======================  ===========================================
Tree and repair         setup -66.4 ps, hold +6.7 ps (estimates)
Global route            no overflow; 1,140 hold buffers
Detailed route          no violation after 89 minutes (14,585, 2,142, 1,442 and 0 after its passes)
======================  ===========================================

A timing session on the global-route database with its routes read -25.7
ps of setup at ``u_retune/rt_cmd[34]`` (wide) and -24.6 ps of hold at the
north lanes' probe pins, where the flow's last repair had reported none.
The flow's tree step fixes the reference register of the port budgets
(``u_table1/written[155]``) once, so its port figures differ from a session
that takes the mean arrival again.

3 Pin bridges and sign-off
==========================

The pin-bridge stage found four wires stopped short of ``u_table3``'s SRAM
write-data pins and extended them (``make top-pin-bridges``, no pin left
open). The bump feed points came out the same as the committed ones.

A partial ``signoff run --only`` (placement, grid, routing, parasitics, lvs,
macros, power, ir, corners, slack, clocks, electrical, sdc, constrained,
exceptions, equiv, structure, size) was run on top-r6 with lane-r8 in every
lane. It is not a sign-off: drc, crossings, rtl, gatesim, bench, coverage
and mutants were not run on top-r6. The table compares it with top-r5's
full run.

=============  ======================================  ======================================
Check          top-r5 (full run, lane-r7)              top-r6 (partial run, lane-r8)
=============  ======================================  ======================================
macros         lane abstract from an earlier build     pass
slack          setup -5.7 ps, hold -27.0 ps            setup -182.4 ps (wide), hold pass
electrical     165 slew pins, 272 ports unbuffered     188 slew pins at SS, ports pass
ir             3.92% VDD, 3.07% VSS (single points)    1.57% VDD, 1.41% VSS (16 um pads)
routing, lvs,  pass                                    pass
parasitics
clocks, sdc,   pass                                    pass
constrained
=============  ======================================  ======================================

The setup misses in wide mode (167 endpoints at the slow corner) fall in
three groups:

* 38 lane probe pins, worst ``probe_q[21]`` into ``u_lane1/probe_q[5]`` at
  -182.4 ps. The port nets of the north lanes run about 200 um over the
  south row and the strip with only the port's driving cell, so the probe
  buffers see 868 ps of slew at their inputs, which is also the worst item
  of ``electrical``. lane-r8's view lets a probe arrive 36 ps after the
  lane's clock pin where lane-r7's allowed 157 ps, since the lane now
  captures 120 ps earlier, and about 90 ps of hold cells that the lane flow
  put behind each probe pin stay in that budget.
* 128 retune registers from ``rt_ready`` (-27.0 ps).
* ``u_merge/out_report[70]`` (-2.2 ps).

Static drop with single feed points on the same database, as review
finding PW3 asked, read 3.32% VDD (at ``clkload5``, 331.9, 163.9 um) and
2.53% VSS, against 3.92% and 3.07% on top-r5: the denser M5 straps took
about 0.6 points off, and the pad model the rest.

4 Project reports
=================

=====================  ==========================================  ============
Report                 Result                                      Verdict
=====================  ==========================================  ============
``make vt-share``      SLVT 24.20% lane, 31.19% top, 24.89% block  pass
``make channels``      every plain channel within 12 um            pass
``make clock-report``  lane: 223.9 ps insertion, 37.7 ps skew      pass in 5 of
                       (slow); block at the slow corner: 555.4 ps  6 sessions
                       and 92.3 ps wide, 564.6 ps and 99.5 ps
                       narrow
=====================  ==========================================  ============

5 Not run or not checked
========================

* drc, crossings, rtl, gatesim, bench, coverage and mutants were not run
  on top-r6; the top's last full run is top-r5's.
* The clock report's last session (narrow mode, fast corner) was still
  running when the run was recorded and is not read. At the typical corner
  the block read 453.1 ps and 89.5 ps (wide) and 462.0 ps and 96.7 ps
  (narrow), at the fast corner 398.9 ps and 91.2 ps (wide). Against top-r5
  with lane-r7 (645.0 ps and 128.8 ps), the lanes' shorter tree brought
  the block within both limits; narrow skew keeps 0.5 ps of margin.
* Flat timing, the scan shift through every chain, the full-netlist rate
  switch and the hand-off views were not rerun on top-r6.
* No ECO was tried on the setup misses. The probe nets need a higher
  routing layer or a stronger driver ahead of the south row, and the lane's
  probe hold cells a budget from the top (review findings PW1 and PW2),
  which are changes to the next run rather than to the routed database.

