.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

===================
Implementation Runs
===================

1 Table
=======

Every run that decided something is listed below, with its record. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty, and clocks are ideal until a clock tree is built. Overflow and DRC
are not applicable before global routing.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 10 12 8 10 8 16

   * - Run
     - Design and change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-r1
     - lane, NUM_HYP = 3, configuration straight from the pins
     - placement
     - -172 (wide)
     - -44,121 (wide)
     - not read
     - n/a
     - n/a
     - 6,596 (synthesis)
   * - lane-r2
     - lane, NUM_HYP = 2, configuration registered at the pins
     - placement
     - +5 (wide), +385 (narrow)
     - 0
     - +9.1
     - n/a
     - n/a
     - 5,180 (synthesis)
   * - lane-r3
     - lane-r2 rerun with the committed constraints (clk_ack as a timed output) and the new clock mux
     - placement
     - +5.0 (wide, flow SDC)
     - 0
     - not read
     - n/a
     - n/a
     - 5,180 (synthesis)
   * - top-r1
     - top with eight lane abstracts from the lane floorplan, eight SRAMs
     - placement
     - -4,207 (flow SDC)
     - -22,264
     - -3,075
     - n/a
     - n/a
     - die 409.6 x 314.3
   * - lane-r4
     - lane-r3 with the tree sized for M5, repair after the tree
     - clock tree
     - +3.9
     - 0
     - -63.1
     - n/a
     - n/a
     - 5,180 (synthesis)
   * - lane-r5
     - ICGx4 and OR3x4 in the mux, BUFx16f tree
     - clock tree
     - +6.9
     - 0
     - -24.7
     - n/a
     - n/a
     - not read
   * - lane-r6
     - probe input delay 650 ps
     - GDS, sign-off
     - -2.5 (wide, sign-off)
     - -5.3
     - -211.9 (narrow, sign-off)
     - 0 (global route)
     - 0
     - 5,799 (cells, sign-off)
   * - top-r2
     - retune registers, lane views with every clock live
     - placement
     - +0.3 (wide), +429.7 (narrow)
     - 0
     - +10.4 (ideal)
     - n/a
     - n/a
     - die 409.6 x 314.3
   * - top-r3
     - trunks and trees on top-r2, mux at the strip centre
     - global route (stopped)
     - -36.2 (flow, after the tree)
     - -3,300
     - -1.1 (flow)
     - about 4,300 gcells, not converging
     - n/a
     - die 409.6 x 314.3
   * - lane-r7
     - both modes in the flow SDC, scan-out drivers, 20% slew margin
     - GDS, sign-off
     - +1.4 (sign-off)
     - 0
     - -5.6 (FF, probe inputs)
     - 0 (global route)
     - 0
     - 5,808 (cells, sign-off)
   * - top-g16
     - top-r3 with a 16 um gap above and below the SRAMs
     - global route; detailed route started, not finished
     - -35.8 (flow, global route)
     - -3,801
     - +0.06 (flow)
     - 0
     - n/a
     - die 409.6 x 330.5
   * - lane-r7b
     - lane-r7's layout, probes' minimum input delay 15 ps
     - GDS, sign-off PASS
     - +1.4 (sign-off)
     - 0
     - +4.4 (FF)
     - 0 (global route)
     - 0
     - 5,808 (cells, sign-off)
   * - top-g16b
     - top-g16's global route, trunks at default width with double spacing
     - GDS, sign-off FAIL (11 checks)
     - -75.5 (wide, sign-off); -372 (shift)
     - 9,006 (wide)
     - -244 (narrow, SS)
     - 0 (global route)
     - 0 (router); 5 opens in sign-off
     - die 409.6 x 330.5
   * - top-r5
     - SLVT tree, input buffers at pins, SRAM leaf buffers, both modes in the flow SDC; five pins bridged after routing
     - GDS, sign-off
     - -5.7 (wide, sign-off); -18.7 (flow, global route)
     - -11.0 (wide, sign-off); -757 (flow, global route)
     - -27.0 (shift, SS)
     - 0
     - 0
     - die 409.6 x 330.5
   * - lane-r8
     - lane-r7's placement, tree rooted behind the mux, SLVT clock cells; sequencer clocks buffered by a routed-database stage
     - GDS, sign-off (PASS)
     - +1.3 (sign-off)
     - 0
     - +6.2 (SS, sign-off)
     - 0
     - 0
     - as lane-r7
   * - top-r6
     - top-r5's synthesis against lane-r8's views; probe buffers at the lane pins, M5 straps at 2.7 um, repair margins; four pins bridged after routing
     - GDS, partial sign-off
     - -182.4 (wide, sign-off)
     - -3,653 (wide, sign-off)
     - +0.4 (FF)
     - 0
     - 0
     - die 409.6 x 330.5
   * - top-r7
     - top-r6's pins and synthesis; probe buffers north of their ports, resistance-aware global route (a plain global route was stopped in its repair, and a trial with M8 in the router's range was not routed); four pins bridged
     - GDS, full sign-off
     - -19.2 (wide, sign-off)
     - -119.8 (wide, sign-off)
     - -26.7 (shift, SS)
     - 0
     - 0
     - die 409.6 x 330.5
   * - top-r8
     - top-r7's placement; M7 kept over the lanes in global routing, APB clock mux held at its registers, budgets against named registers, M8 at 5.4 um (grid rebuilt after routing), then 22 flavour swaps by the ECO stage; one pin bridged
     - GDS, timing sign-off after the ECO stage; full run before it (DRC not finished at landing)
     - +5.2 (wide, after the ECO stage); -22.1 before it
     - 0 (after the ECO stage)
     - +0.7 (FF, after the ECO stage)
     - 0
     - 0
     - die 409.6 x 330.5
   * - lane-r8 release
     - lane-r8 as signed off, fed at the top's M6 to M7 vias for its drop; bench with the RV4 and RV5 runs
     - ``signoff run --release``
     - +1.3
     - 0
     - +6.2
     - 0
     - 0
     - die 89.4 x 126.9
   * - top-r8 release
     - top-r8 after the ECO stage, with lane-r8
     - ``signoff run --release``
     - +5.2 (wide)
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - die 409.6 x 330.5
   * - lane-r9
     - lane RTL with the PLS pilot flag and exact pilot window edges, from synthesis, outline frozen at lane-r8's; sequencer clock buffers before global routing
     - GDS, sign-off (PASS)
     - +9.7 (sign-off)
     - 0
     - +2.6 (FF, sign-off)
     - 0
     - 0
     - die 89.4 x 126.9
   * - lane-r9 release
     - lane-r9 as signed off
     - ``signoff run --release`` (PASS)
     - +9.7
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - die 89.4 x 126.9
   * - top-r8 release with lane-r9
     - top-r8 after the ECO stage, GDS merged again with lane-r9's
     - ``signoff run --release`` (PASS)
     - +5.2 (wide)
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - die 409.6 x 330.5
   * - top-r9
     - top from synthesis against lane-r9's views, the cells' 320 ps slew limit on the design in the flow constraints; flavour-swap ECO stage (35 swaps)
     - GDS, full sign-off (PASS)
     - +6.4 (wide, sign-off); -18.2 before the ECO stage
     - 0 (after the ECO stage)
     - +2.3 (FF, after the ECO stage)
     - 0
     - 0
     - die 409.6 x 330.5
   * - make signoff (lane-r9, top-r9)
     - both levels rebuilt from a clean checkout of ``34746e8`` by ``make signoff``
     - GDS, full sign-off at both levels (PASS), every project report (PASS)
     - +9.7 (lane), +6.4 (top, wide)
     - 0
     - +2.6 (lane, FF), +2.3 (top, FF)
     - 0
     - 0
     - die 409.6 x 330.5
   * - lane-r9 and top-r9 release
     - release 1.1
     - ``signoff run --release`` at both levels (PASS)
     - +9.7 (lane), +6.4 (top, wide)
     - 0
     - +2.6 (lane, FF), +2.3 (top, FF)
     - 0
     - 0
     - die 409.6 x 330.5
   * - lane-r10 trials
     - lane-r9's RTL with the ABC area script; with ABC's buffers removed at the floorplan; with the correlator history stored alternately inverted and scan followers
     - synthesis; placement; tree step
     - +6.3 (buffers removed, placement)
     - not read
     - not read
     - n/a
     - n/a
     - 5,950 (synthesis, area script); 3,609 hold buffers (inverted history)
   * - lane-r10
     - lane-r9's RTL, shift-register followers kept off scan muxes (50.50% at the floorplan)
     - GDS, full sign-off (FAIL: rtl, listed as a tool row)
     - +28.3 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0
     - 0
     - 5,601.2 (cells)
   * - top-r10
     - top from synthesis against lane-r10's views, the top's mux fed from a row root of the trunk tree, scan followers
     - global route; detailed route stopped unfinished (13,572 violations after the first pass)
     - -12.2 (tree step, estimate)
     - -271.4 (tree step)
     - +1.6 (tree step)
     - 0
     - n/a
     - 4,488.5 (cells after the tree)
   * - lane-r11
     - lane RTL of ``ae90d17`` (report mode of the peak, pilot products descrambled), lane-r10's flow; 52.59% at the floorplan
     - GDS, full sign-off (PASS)
     - +14.1 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 0
     - 0
     - 5,851.4 (cells)
   * - top-r11
     - top RTL of ``ae90d17`` (APB answers owned by their transfer) from synthesis against lane-r11's views, top-r10's flow
     - GDS, flavour-swap stage (7 swaps for slew), full sign-off (PASS)
     - +9.5 (wide, sign-off)
     - 0
     - +1.6 (shift, FF, sign-off)
     - 0
     - 0 (13,551 after the first pass)
     - 4,489.5 (cells)
   * - top-r11, lane-pin hold step
     - top-r11's routed database; the lane-pin hold step of the flavour-swap stage (``853365d``) swapped ``input53`` from LVT to RVT
     - GDS, full sign-off (PASS), flat timing 66 of 66
     - +9.5 (wide, sign-off)
     - 0
     - +1.6 (shift, FF, sign-off); +1.3 flat
     - 0
     - 0
     - 4,489.5 (cells)
   * - rebuild-r11
     - ``make signoff`` from a clean checkout of ``d4a682e``: lane-r11 and top-r11 rebuilt (top byte for byte, lane with one mirrored cell)
     - GDS, full sign-off at both levels (PASS), every project report (20 of 20 steps)
     - +9.5 (wide, sign-off)
     - 0
     - +1.6 (shift, FF, sign-off); +1.3 flat
     - 0
     - 0 (13,551 after the first pass)
     - 4,489.5 (cells)

2 Records
=========

* ``lane-r1.rst``: the first lane placement and the two RTL changes it led to.
* ``lane-r2.rst``: the lane placement that meets the trial target.
* ``top-r1.rst``: the first top placement.
* ``lane-r4.rst``: the first lane clock trees (lane-r4 to lane-r6).
* ``lane-r6.rst``: the first routed lane, its sign-off run and the stopped ECO.
* ``top-r2.rst``: the top placement with the retune fixes.
* ``top-r3.rst``: the top's trunks, tree and first global route; top-g16,
  the same with a 16 um strip gap, is described in the commit that set it.
* ``lane-r7.rst``: the lane with both modes in the flow, and its sign-off run.
* ``lane-r7b.rst``: the probes' hold budget, the lane's passing sign-off run
  and the stopped ECO round.
* ``top-g16.rst``: the top's detailed routes (top-g16 stopped, top-g16b).
* ``top-r5.rst``: the top's clock-tree trials, top-r5, its pin bridges and
  sign-off run.
* ``lane-r8.rst``: the lane tree rooted behind the clock mux, the
  clock-port stage and the lane's passing sign-off run.
* ``top-r6.rst``: the top built again against lane-r8, with probe buffers
  and a denser strip grid.
* ``top-r7.rst``: probe buffers north of their ports, the global-route
  trials, and the top's full sign-off run.
* ``top-r8.rst``: the probe nets on M7 over the lanes, the APB clock mux,
  named budget references, the M8 pitch, the flavour-swap ECO stage and
  flat timing against the lane view.
* ``release-r8.rst``: the release runs of lane-r8 and top-r8, the memory
  of the top's mutants check, and the input slew in the lane's view.
* ``lane-r9.rst``: the lane with the PLS pilot flag and exact pilot
  windows, its passing sign-off run, and the top's checks against it.
* ``release-r9.rst``: the release runs of lane-r9 and top-r8, both
  SIGNOFF PASS, with the top's mutant survivors.
* ``top-r9.rst``: the top from synthesis against lane-r9 with the lane
  input slew limit, its flat timing and sign-off run.
* ``release-1.1.rst``: the first ``make signoff`` from a clean checkout,
  and the release runs of lane-r9 and top-r9 (release 1.1) with the
  project's reports on them.
* ``lane-r10.rst``: where the lane's area is, the attempts to recover it,
  and the lane with scan followers.
* ``top-r10.rst``: the top's buffers by cause in top-r9, and the top with
  its mux fed ahead of the lanes.
* ``lane-r11.rst``: the lane with the report mode of the peak and the pilot
  products descrambled, and its sign-off.
* ``top-r11.rst``: the top with APB answers owned by their transfer,
  against lane-r11, and its lane-pin hold step (section 5).
* ``rebuild-r11.rst``: one ``make signoff`` from a clean checkout that
  rebuilds lane-r11 and top-r11, with its steps and figures.

The rate-switch figure of the top bench went from 16.8 to 13.1 clk_narrow
cycles between commits ``852aec3`` and ``8af262f``; the cause and fix are in
the commit message of ``8af262f``. lane-r3 was rerun from synthesis with the
same settings and gave the same worst slack as lane-r2; its narrow-mode and
hold figures were not read.

``signoff.csv`` holds the figures of the last sign-off runs made with
``--record`` (lane-r11 and top-r11, written again unchanged by the clean
rebuild); signoff writes it. The figures of top-r8,
released in version 1.0, are in ``release-r9.rst``.
