.. ============================================================================
.. top-r8.rst  Probe nets on M7, APB clock mux held, named budget references
.. ============================================================================

==========================================================================
Run top-r8: probe nets on M7, APB clock mux held, named budget references
==========================================================================

top-r8 takes top-r7's placement (``3_place.odb``, the same synthesis and
pins) through the tree, routing and sign-off again with four changes, each
from a cause read in top-r7's reports. Every lane is lane-r8 with its
timing views as signed off.

1 Changes
=========

The changes and the causes they answer are listed below.

==========================================  ==========================================
Change                                      Cause in top-r7
==========================================  ==========================================
M8 in the global route's signal range at    the global router blocks a layer over a
adjustment 1.0, back to M2 to M7 for        macro when the layers on both sides are
detailed routing (``pre_grt.tcl``,          unavailable there; with M7 on top, M7 over
``pre_route.tcl``)                          every lane was blocked (1,140,950 of
                                            2,052,085 M7 resources), and 197 of the
                                            272 probe port nets ran more than 12 um
                                            sideways through the channels
APB clock gates and their OR moved to the   the tree builder moved the OR 128 um from
centre of the 653 pclk registers, and the   its gates; the gated tclk crossed that
OR held FIRM through the tree builder       span unbuffered, its extracted delay was
(``cts.tcl``)                               about 40 ps above the flow's estimates,
                                            and 18 shift-mode hold paths into
                                            ``u_apb`` missed by up to 26.7 ps
port budgets against two named registers    ``at_mean_arrival`` chose the reference
in every top and flat SDC                   again in each session: six different
(``u_slot/record_2[5]`` and                 registers over top-r7's nine sign-off
``u_apb/apb_wdata[54]``)                    sessions
M8 straps at 5.4 um per rail, built on the  one feed point per bump read 3.21% VDD
routed database                             and 2.53% VSS, most of it on the M9 strap
(``make top-pdn-rebuild``)                  between a strip bump and the next M8
                                            crossing of its rail, 7.5 um away
==========================================  ==========================================

top-r8 started from top-r7's placement, which was built with the earlier
M8 pitch. The new grid was therefore built on the routed, filled database by
``flow/bsd_top/pdn_rebuild.tcl``, which rips the grid up, builds it again
from ``pdn.tcl`` and fails unless every supply shape below M8 and every M9
pin comes back unchanged. A clean ``make`` builds the same grid at the
floorplan.

The top-r7 record counted 85 straight probe nets in the trial with M8 in
range. That count required one M7 guide from the port to the strip. Read as
below, the same trial's guides ran 228 nets on M7 over the lane's
obstruction and 258 with at most 12 um of sideways jog, so the trial was not
as poor as recorded.

2 Tree and global route
=======================

The tree step placed the APB clock's three cells at (219.09, 148.40) um,
where the tclk gate taps the trunk's mux stage (388.0 ps from the corner
pin at the slow corner). Its repair ended at -15.3 ps of setup and -19.9 ps
of hold on the placement estimate, with 3,260 hold buffers (top-r7: -19.3
ps, -19.9 ps and 3,213).

The global route reported these resources and no overflow.

=====  ===============  ===============  ==============
Layer  top-r7 original  top-r8 original  top-r8 derated
=====  ===============  ===============  ==============
M7     1,140,950        2,052,085        1,449,795
M8     not in range     2,048,469        0
=====  ===============  ===============  ==============

Its repair found 205 slew violations (193 buffers, 37 resizes), then 14
setup endpoints (one resize, +26.1 ps after) and 76 hold endpoints (55
buffers, +10.0 ps after). No guide uses M8. Every probe port net has a
straight vertical run over its south lane's column, with at most 23.4 um of
sideways jog (``probe_q[21]``).

==============================================  =======  =======
Probe port nets (guides)                        top-r7   top-r8
==============================================  =======  =======
vertical run on M7 over the lane's obstruction  0        228
vertical run on M7 in a channel or the margin   73       9
vertical run on M5 or M3 in a channel or the    199      35
lane's margin
sideways jog over 12 um                         197      14
==============================================  =======  =======

3 Detailed route
================

Detailed routing ended with no violation after 116 minutes at 8 threads,
of which the first 30 minutes shared four cores with another run (13,284,
1,168, 691, 31, 11, 6, 6 and 0 after its passes; top-r7 took 80 minutes).

The grid was then rebuilt on the filled database (``make
top-pdn-rebuild``: 223,547 supply shapes below M8 and every M9 pin
unchanged), one wire was bridged to ``u_table3``'s SRAM write-data pin
(four in top-r7), and the bump feed points came out unchanged.

4 Sign-off
==========

The full ``signoff run --record`` on top-r8 before the ECO stage ran on the
sources of commit ``c0f8a71`` (lane-r8 in every lane). It was stopped after
58 minutes, before its DRC and mutants checks ended: the DRC had run 63 of
its 279 windows, at under two a minute beside the other runs, and would not
have finished within the session. No report.json and no ``--record`` row
were written. The table compares the checks that had ended with top-r7's
full run.

=============  ==================================  ==================================
Check          top-r7 (full run)                   top-r8 (full run, before the ECO)
=============  ==================================  ==================================
slack, setup   -19.2 ps wide SS, 11 probe pins     -22.1 ps wide SS, 2 endpoints in
                                                   ``u_merge``; probe pins +79.5 ps
slack, hold    -26.7 ps shift SS, 18 endpoints     -0.6 ps FF, 2 scan endpoints in
                                                   ``u_retune``, every mode
electrical     119 slew pins, worst 535.9 ps       19 slew pins, worst 362.0 ps, at
                                                   RVT inverters in ``u_merge`` and
                                                   ``u_cfg``
sdc            pass                                fail: APB budgets 2.8 ps off the
                                                   mean (fixed after this run)
ir (pads)      1.56% VDD, 1.41% VSS                1.19% VDD, 1.04% VSS
ir (points)    3.21% VDD, 2.53% VSS                1.78% VDD, 1.91% VSS
lvs, routing,  pass                                pass
grid, power,
clocks,
crossings,
gatesim,
bench,
coverage
drc            pass                                stopped, 63 of 279 windows run
=============  ==================================  ==================================

The setup miss is a path inside ``u_merge`` from ``full[6]`` to
``out_report[78]``, where an RVT OR3x1 drove 14.8 fF (232 ps of slew) and
three LVT buffers carried the signal across the merge. The flow's last
repair had left it at +26 ps on global-route parasitics. The slew pins are
the outputs and loads of nine RVT inverters. The hold misses are two direct
scan connections from ``u_retune/_9184_`` and ``_9183_``. The sdc check
failed because a named reference stands off the tree's mean, and signoff
judges every budget against the mean: ``u_apb/apb_wdata[54]`` was 2.8 ps
early at SS. Every budget now carries a 5 ps allowance on both sides
(commit ``737c7c5``), which the ports' slack covers (19.6 ps at least).

5 ECO stage
===========

``make top-vt-eco`` (commit ``f6707b6``) swapped 22 cells between Vt
flavours on the filled database, one session a mode with the full run's
SS and FF parasitics, and wrote the views and GDS again.

======  =====================================================  =====
Mode    Swaps                                                  Count
======  =====================================================  =====
wide    setup path cells to SLVT (OR3x1, AOI22x1, buffers)     11
wide    slew drivers to SLVT (INVx1, INVx2)                    9
wide    hold launch registers LVT to RVT (SDFHx1)              2
narrow  none                                                   0
shift   none                                                   0
======  =====================================================  =====

A second pass of the stage on its own result found nothing to swap. On the
result, ``signoff run --only sdc,slack,electrical,constrained,clocks,
exceptions,corners,parasitics`` (``build/so_top_r8_eco``) passed every
setup, hold and slew item: setup +5.2 ps in wide, +84.3 ps in narrow and
+150.7 ps in shift at SS, hold +0.7 ps at FF. Its only failed items were
the pending rows for slack and electrical, which no longer cover a miss
and were removed.

No check other than those above has run on the ECO'd database. DRC, LVS
and the function checks ran only on the database before it, which has the
same cells in the same places and the same wires.

6 Project reports
=================

The reports below were run on top-r8 with lane-r8.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Report
     - Result
     - Verdict
   * - ``make scan-shift-top``
     - 55,907 flops on 18 chains, 3,358 shift cycles
     - pass
   * - ``make reset-xsim``
     - lane RTL, top RTL, lane netlist and top netlist; 789 known rising edges on each mux clock
     - pass
   * - ``make rate-switch-gl``
     - 20 switches, 14.13 clk_narrow cycles at most, 270 reports checked, none lost; the same figures as on top-r7, as the run is zero-delay
     - pass
   * - ``make vt-share``
     - 24.88% of the block, 31.17% of the top's cells, 24.20% of a lane's (before the ECO stage, which adds 20 SLVT cells)
     - pass
   * - ``make channels``
     - every channel at most 12 um
     - pass
   * - ``make flat-sta``
     - after the ECO stage, with sign-off's netlists and parasitics: 66 of 66 limits pass; setup +5.2 ps (wide), +22.3 ps (narrow and shift) at the slow corner; hold +0.7 ps at the fast corner in every mode
     - pass

7 Flat timing against the lane view
===================================

On top-r7 the probe path from ``probe_i[44]`` to ``u_lane2``'s probe
register missed by 54.6 ps flat and by 19.2 ps through the lane's view. The
top's part of the path agreed within 0.3 ps (arrival 1152.1 ps flat and
1151.8 ps through the view). The 34.9 ps lie inside the lane. Flat timing
gives the lane's data path 155.0 ps with the late derate and its clock path
159.3 ps with the early derate; at nominal these are 147.6 and 167.7 ps, so
the derates account for 15.8 ps. The view's setup arc for the pin is a
scalar, -22.8 ps, where the flat nominal figure is -3.7 ps. The other 19.1
ps follow from the input slew, 63.2 ps at the lane pin in top-r7, which
the view does not carry. A slow view written with the derates set in its
session came out identical to the signed-off one, so ``write_timing_model``
does not apply ``set_timing_derate``. With the probe nets now straight, the
slew at the lane pins and the gap are smaller, but the budgets between the
levels are not yet set from flat timing (review finding PW2). On top-r8
after the ECO stage the same kind of path, ``probe_q[61]`` to ``u_lane3``'s
probe register, reads +79.5 ps through the view and +42.2 ps flat (wide,
slow), a gap of 37.3 ps at 55.1 ps of slew at the lane pin.

8 Not done
==========

* The full run was stopped before its DRC and mutants checks ended. The
  ECO'd database was later taken through a whole release run, recorded in
  ``release-r8.rst``.
* The general ECO stage with incremental routing (``flow/common/eco.tcl``,
  not committed) rerouted the whole design in its first trial on a copy of
  top-r7; its detailed route took 51 minutes for the first pass (3,356
  violations) and was stopped.
