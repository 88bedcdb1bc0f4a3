.. ============================================================================
.. integration.rst  Placement, clocks, power and views for the chip
.. ============================================================================

======================================
Band-Scan Detector: Integration Notes
======================================

1 Block
=======

The band-scan detector is handed to the chip as one hard block, ``bsd_top``.
It contains eight probe lanes (``bsd_lane``, hardened on their own) and eight
256x64 SRAMs of the kit (``fakeram_256x64``). The chip sees the top's outline,
pins and views. The lanes' views are handed off as well, for timing and checks
inside the block.

Release 1.1 consists of run lane-r9 in every lane and run top-r9. top-r9
is the top built again from synthesis against lane-r9's views, with the
cells' 320 ps slew limit set on the design in the top's flow constraints,
and then taken through its flavour-swap ECO stage (``make top-vt-eco``),
which swapped the threshold-voltage flavour of 35 cells and changed no wire
(run record of top-r9). The release runs of both levels
(``signoff run --release`` at commit ``34746e8``, run record of release
1.1) are named the lane release run and the top release run below. They,
the hand-off views and the project's reports were made on these databases,
and flat timing and the clock report were read with the netlists and
parasitics of the two release runs. A figure that no run on the release
databases measured keeps its older run (lane-r8, top-r7 or top-r8), and
says so. Each figure names its run, or the document that it is taken from.
A figure marked *estimate* rests on the SRAM's typical-only timing and
power view or on the lane's abstract timing view.

lane-r9 (``runs/lane-r9.rst``) decodes the PLS pilot flag and places the
pilot windows exactly, so the bench runs of review findings RV4 and RV5
pass. top-r9 was placed, repaired and routed with lane-r9's own abstract and
timing views. Both release runs end in SIGNOFF PASS, the lane with 28 checks
and the top with 30, the top's level check among them. Flat timing over both
levels, which sign-off does not judge, passes all 66 of its limits. It lists
one lane input pin 0.14 ps over the cells' 320 ps at the slow corner. This
pin, the other open items and the figures not yet measured are listed in
section 11.

The outline and the main sizes are given below.

==========================  ======================  =====================
Item                        Size                    Source
==========================  ======================  =====================
Die (``bsd_top``)           409.644 x 330.480 um    top release run
Core                        407.484 x 328.320 um    top release run
Lane (``bsd_lane``)         89.370 x 126.900 um     lane release run
SRAM (``fakeram_256x64``)   16.720 x 42.000 um      kit LEF
Strip between lane rows     74.520 um high          ``make channels``
==========================  ======================  =====================


2 Placement
===========

2.1 Inside the outline
----------------------

The lanes stand in two rows of four around a central strip. Lane 2j is in
column j of the south row (R0) and lane 2j+1 above it in the north row (MX),
so both rows have their pin edge on the strip. The SRAMs stand in four facing
pairs in the east half of the strip, with the table controllers between the
two SRAMs of a pair. The views are drawn in R0, and all positions below are
for that orientation, with the origin at the south-west corner of the die.

The macro positions are listed below, in the order of the lane or table
index. They are read from top-r9's final DEF and are the same as in top-r7
and top-r8.

========================  ======  ====================================  ===================
Instances                 Orient  x of the west edge (um)               y span (um)
========================  ======  ====================================  ===================
Lanes 0, 2, 4, 6          R0      11.088, 110.448, 209.808, 309.168     1.080 to 127.980
Lanes 1, 3, 5, 7          MX      11.088, 110.448, 209.808, 309.168     202.500 to 329.400
SRAM A of tables 0 to 3   MY      226.368, 269.856, 313.488, 357.120    144.192 to 186.192
SRAM B of tables 0 to 3   R0      250.992, 294.624, 338.256, 381.888    144.192 to 186.192
========================  ======  ====================================  ===================

The channels beside the lanes are about 10 um wide, and every plain channel
is within the specification's 12 um, the widest being 11.106 um (``make
channels`` on top-r9).

2.2 Pins
--------

Every signal pin lies on the die edge. The pin groups of the abstract are
given below. top-r9 has the same pins as top-r7 and top-r8.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 36

   * - Pins
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``tclk``, ``clk_wide``, ``clk_narrow``
     - south
     - M5
     - x 5.136 to 7.080, in that order
   * - ``probe_valid``, ``probe_i``, ``probe_q`` (272)
     - south
     - M7
     - x 11.136 to 398.496, probes 4j to 4j+3 over south lane 2j
   * - ``rt_valid``, ``rt_ready``, ``rt_cmd`` (66)
     - south
     - M5
     - x 399.072 to 405.336
   * - ``rst_n``, ``rate_sel``, ``rate_mode``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (41)
     - west
     - M4
     - y 179.424 to 183.288
   * - ``pclk``, ``presetn`` and the APB3 ports (79)
     - east
     - M4
     - y 166.368 to 173.880
   * - ``VDD``, ``VSS``
     - none
     - M9
     - straps over the whole die (section 8)

Each probe pin is on a free M7 track over its south-row lane, and its net runs
north to a buffer in the strip's bottom row. No cell can stand under the bus,
so the port nets carry no buffer between the pin and the strip. The chip's
probe wires therefore reach the pins on M7.

In top-r8 every probe port net has a straight vertical run over its south
lane's column. The global route's guides of the 272 nets are summarized
below (top-r8 record).
The detailed routes, and the routes of top-r9, have not been counted in the
same way.

==================================================  =====
Vertical run of the probe port net                  Nets
==================================================  =====
On M7 over the lane's obstruction                   228
On M7 in a channel or the lane's margin             9
On M5 or M3 in a channel or the lane's margin       35
With a sideways jog over 12 um (at most 23.4 um)    14
==================================================  =====

2.3 Layers and keep-outs
------------------------

The top routes signals on M2 to M7 and uses M8 and M9 only for its power
mesh (no signal net above M7 in the top release run). The global route
takes M8 into its range at no capacity, because the router otherwise treats
M7 over every lane as blocked, and detailed routing is held to M2 to M7.
The abstract obstructs M1 to M9 over the whole outline, so the block leaves
no layer free for chip routing over it, and every chip route ends at a pin
on the die edge.

Inside the block each lane obstructs M1 to M6 and leaves M7 free, which the
top uses for its M7 power straps and the probe buses (section 10). Placement
rows stop 1 um short of every macro, and soft blockages keep the top's logic
out of the channels beside the lanes, except the east channel south of the
strip, which holds the retune port registers. Outside the outline the block
states no keep-out, and none has been derived.


3 Clocks
========

3.1 Clock entry
---------------

The converter's two sampling clocks and the scan clock enter at the south
edge in the west channel (section 2.2). Two matched trunks, ``clk_wide`` and
``clk_narrow``, and ``tclk`` between them run side by side up the west
channel to the strip and then as one balanced tree per lane row to the nine
clock muxes (one in the top, one in each lane). Each stage holds three
``BUFx12f_ASAP7_75t_L`` abutted, one per clock, and the trunk nets have double
spacing from M4 up.

``pclk`` enters on the east edge and feeds the APB domain through a clock
mux of two gates and an OR, which selects ``tclk`` in scan test. The three
cells stand together at the centre of the 653 ``pclk`` registers (219.11,
148.40 um in top-r9) and are held there through the tree builder, so no long
unbuffered gated clock wire lies ahead of the APB tree. ``tclk`` reaches its
gate from the nearest trunk stage, at the top's clock mux, and ``pclk`` from
its pin.

3.2 What the trunks assume
--------------------------

The constraints and the clock structure assume the chip's clocks as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumption
   * - Source
     - Each clock is ideal at its pin, with no source latency, so insertion is counted from the corner pins.
   * - Driver and load
     - Every input pin, the clock pins too, is driven as by a ``BUFx4_ASAP7_75t_L``, and every output drives 4 fF.
   * - Allowance for the source
     - The specification's uncertainty (setup 25 ps on ``clk_wide``, 40 ps on ``clk_narrow`` and 300 ps on ``pclk`` and ``tclk``, hold 10 ps). The constraints hold no other allowance for jitter or skew ahead of the pins.
   * - ``clk_wide`` and ``clk_narrow``
     - Both run in both functional modes and while ``rst_n`` is low. They are asynchronous to each other and to ``pclk``. The unselected clock is stopped only at its gate inside each mux, and the rate switch needs both to run.
   * - ``tclk``
     - Held low in the wide and narrow modes, and 100 MHz in scan shift.

3.3 Insertion and skew
----------------------

Insertion and skew are measured on both levels' netlists and extractions from
the corner pins, by the clock report that ``make handoff`` writes
(``bsd_top_clock.txt``), and on the lane alone from its own pins
(``bsd_lane_clock.txt``). The figures below are those of ``make
clock-report`` on top-r9 with lane-r9, read with the netlists and parasitics
of the two release runs. The clock reports of the release hand-off give the
same figures. The figures in ps are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Figure
     - Mode
     - Slow
     - Typical
     - Fast
     - Limit
   * - Insertion from the corner pins
     - wide
     - 536.8
     - 426.2
     - 367.8
     - 600
   * - Insertion from the corner pins
     - narrow
     - 533.1
     - 422.9
     - 364.8
     - 600
   * - Skew across the block
     - wide
     - 81.0
     - 73.1
     - 72.4
     - 100
   * - Skew across the block
     - narrow
     - 82.1
     - 73.6
     - 72.6
     - 100
   * - Skew within a lane
     - both
     - 37.2
     - 30.3
     - 28.0
     - 80
   * - Skew of the top's own registers
     - both
     - 38.2
     - 36.3
     - 37.4
     - none
   * - Lane insertion from the lane's pins
     - wide
     - 217.2
     - 168.0
     - 142.2
     - none
   * - Lane insertion from the lane's pins
     - narrow
     - 214.5
     - 166.0
     - 140.7
     - none
   * - Trunk, corner pins to the nine mux taps (tree step of top-r9, placement parasitics)
     - both
     - 346.0 to 381.4
     - not measured
     - not measured
     - none

At the tree step the two trunks arrive within 0.4 ps of each other at every
tap. The clock report covers the wide and narrow modes only, so insertion and
skew of ``tclk`` in shift are not measured from the corner pins. Sign-off
gives the mean ``tclk`` arrival at the top's registers (section 4.3).


4 Constraints by mode
=====================

4.1 Modes
---------

Sign-off has three modes, each with its own constraints, listed below.
Setup is judged at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% derates on cells and wires and 10% on the SRAMs,
whose view is typical only.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Mode
     - Case analysis and clock stops
     - Clock of the port budgets
   * - wide
     - ``test_mode``, ``scan_en`` and ``tclk`` are held at 0. ``clk_narrow`` is stopped at its gate output in the top's mux and at every lane's ``clk_narrow`` pin.
     - ``clk_wide`` for the sample ports, ``pclk`` for APB
   * - narrow
     - As wide, with the two sample clocks swapped.
     - ``clk_narrow`` for the sample ports, ``pclk`` for APB
   * - shift
     - ``test_mode`` and ``scan_en`` are held at 1. ``clk_wide``, ``clk_narrow`` and ``pclk`` are stopped at their gate outputs and at the lanes' clock pins.
     - ``tclk`` for every port

4.2 Port budgets
----------------

The port budgets of the top are given below with the worst slack that
sign-off found on them over all modes and corners in the top release run.
Input figures are the worst of the endpoints whose worst path starts at the
port.
The SDC widens every budget by the reference allowance of section 4.3 on both
sides (the probes' input delay is 405 ps max and -5 ps min, for example), and
the slacks are read against the widened budgets. Against the budgets as
listed, each slack is 5 ps larger.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 20 20

   * - Ports
     - Wide and narrow (ps)
     - Shift (ps)
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``probe_valid``, ``probe_i``, ``probe_q``
     - input 400 max, 0 min
     - same, on ``tclk``
     - +94.1, wide SS (estimate)
     - +64.9, narrow FF (estimate)
   * - ``rt_ready``
     - input 480 max, 0 min
     - same, on ``tclk``
     - +39.6, wide SS
     - +43.1, shift FF
   * - ``rt_valid``, ``rt_cmd``, ``rate_mode``
     - output 440 max, 0 min
     - same, on ``tclk``
     - +76.5, wide SS
     - +86.2, wide FF
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - input 5,000 max, 0 min on ``pclk``
     - same, on ``tclk``
     - +3,845.8, shift SS
     - +96.9, wide FF
   * - ``prdata``, ``pready``, ``pslverr``
     - output 5,000 max, 0 min on ``pclk``
     - same, on ``tclk``
     - +4,308.6, wide SS
     - +66.4, shift FF
   * - ``scan_in``
     - bounded to 10,000, hold cut
     - input 3,000 max, 0 min
     - +6,098.4, shift SS (estimate)
     - +9.0, shift FF
   * - ``scan_out``
     - bounded to 10,000, hold cut
     - output 3,000 max, 0 min
     - +6,275.5, shift SS
     - +41.8, shift FF (estimate)

The asynchronous inputs carry no budget. They reach only synchronizers,
asynchronous clears and the gating of the valids, and are bounded by maximum
delays, listed below with their worst slack at SS (top release run).

=========================================  ==============  ============
Path                                       Maximum delay   Worst slack
=========================================  ==============  ============
From ``rst_n``, ``rate_sel``, ``presetn``  888.889 ps      +110.7 ps
``rst_n`` to ``rt_valid``                  1,328.889 ps    +397.9 ps
``presetn`` to ``pready``                  15,000 ps       +9,849.3 ps
=========================================  ==============  ============

4.3 Reference of the budgets
----------------------------

Every budget of the top counts from the clock edge at one of two named
registers, ``u_slot/record_2[5]$_DFF_P_`` for ``clk_wide``, ``clk_narrow``
and ``tclk``, and ``u_apb/apb_wdata[54]$_SDFFE_PP0P_`` for ``pclk``. Each
was the register nearest its tree's mean arrival at the slow corner of
top-r7. The flow and sign-off name the same register in every mode and
corner, and so does the SDC that ``make handoff`` writes from these
constraints. The chip must therefore time its side of each port against that
register's clock arrival, not against the corner pin. The SDC files of the
release hand-off (section 9) name these registers in every mode and carry
the allowance described below.

The specification's budgets count from the mean arrival of the clock over
the level's registers, and a named register stands a few ps off that mean.
Every budget is therefore widened by an allowance of 5 ps on both sides, so
it holds against the mean wherever the register stands within 5 ps of it.

The lane's budgets still count from the register nearest the mean arrival
(``at_mean_arrival``, from the SDC procedures of the ``signoff`` command).
The lane's handed-off SDC is written from a slow-corner session and keeps the
slow corner's register at every corner, while sign-off picks the register
again at each corner. That difference has not been measured.

The reference registers, each clock's mean arrival from the level's clock
pins, and the top's register less that mean, in ps, are listed below (top
release run and lane release run).

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 36 7 7 7 13

   * - Level
     - Mode
     - Clock
     - Reference register
     - SS
     - TT
     - FF
     - Register less mean (SS, TT, FF)
   * - top
     - wide
     - ``clk_wide``
     - ``u_slot/record_2[5]$_DFF_P_``
     - 481.6
     - 379.1
     - 323.5
     - +1.8, +2.2, +2.5
   * - top
     - narrow
     - ``clk_narrow``
     - ``u_slot/record_2[5]$_DFF_P_``
     - 478.1
     - 376.1
     - 320.8
     - +1.8, +2.2, +2.5
   * - top
     - wide, narrow
     - ``pclk``
     - ``u_apb/apb_wdata[54]$_SDFFE_PP0P_``
     - 272.1
     - 207.3
     - 173.5
     - +2.5, +2.2, +2.1
   * - top
     - shift
     - ``tclk``
     - ``u_slot/record_2[5]$_DFF_P_``
     - 490.4
     - 384.1
     - 326.2
     - +5.7, +6.2, +6.6
   * - lane
     - wide
     - ``clk_wide``
     - ``g_probe[1].g_hyp[0].u_corr/history_i[1][2]$_DFF_P_``
     - 180.0
     - 138.8
     - 117.2
     - nearest at SS
   * - lane
     - narrow
     - ``clk_narrow``
     - ``g_probe[1].g_hyp[0].u_corr/history_i[1][2]$_DFF_P_``
     - 177.4
     - 137.0
     - 115.8
     - nearest at SS
   * - lane
     - shift
     - ``tclk``
     - ``g_probe[0].probe_seen[14]$_DFF_P_``
     - 173.0
     - 134.0
     - 113.3
     - nearest at SS

In the wide and narrow modes every offset of the top's registers is within
the allowance. In shift the ``tclk`` register stands 5.7 to 6.6 ps after the
mean, up to 1.6 ps beyond the allowance. Every port slack in shift is at
least +9.0 ps (section 4.2), so each shift budget still holds against the
mean. The lane's arrivals count from the lane's own clock pins. Its budgets
(probes 650 ps max and 15 ps min, other inputs and outputs 400 ps, scan
4,000 ps in shift) are the lane's share of the links inside the top and do
not reach the chip.


5 Channelizer
=============

The channelizer drives the probes and ``rate_sel`` and takes the retune
commands and ``rate_mode``. The rules that it must keep are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Source
   * - Take a command in a cycle where ``rt_valid`` and ``rt_ready`` are both high. ``rt_valid`` and ``rt_cmd`` hold until then.
     - interface description, section 3
   * - Hold ``rt_ready`` low from before its own clock changes until ``rate_mode`` matches its new rate.
     - interface description, section 3
   * - Hold each level of ``rate_sel`` for at least two ``clk_narrow`` cycles (2.667 ns). A shorter level can be missed, and then nothing happens.
     - specification, section 2.5
   * - Expect no guarantee for samples presented while ``rate_mode`` differs from ``rate_sel``. The probes are never back-pressured, so samples keep flowing through the switch.
     - specification, sections 1 and 2.5
   * - Be reset by the same ``rst_n``, because ``rt_valid`` falls as soon as ``rst_n`` is asserted, at any point of the cycle.
     - design review, RV6
   * - Drive each probe with a symbol magnitude of at least 90 (64 per component at 45 degrees). Below that, the products of some carrier phases round to zero and a SOF can be missed.
     - specification, section 4.2
   * - Send the PLFRAME scrambled with the default code (n = 0) of EN 302 307-1, section 5.5.4. The pilot-aided estimate assumes it.
     - specification, section 4.6

The rate switch ends within the times in ``clk_narrow`` cycles listed
below, counted from the last edge of ``rate_sel`` to the first edge of the
top's clock at which the lanes see ``rpt_ready`` high again.

.. list-table::
   :header-rows: 1
   :widths: 50 26 8 16

   * - Case
     - Cycles
     - Limit
     - Source
   * - Single switch, worst case by count
     - 12.7 to 15.0 from wide, 10.7 to 13.3 from narrow
     - 16
     - specification, section 2.5
   * - Request overtaken after ``clk_sel`` moved, by count
     - at most 13.7 from wide, 14.7 from narrow
     - 16
     - specification, section 2.5
   * - RTL bench, worst switch
     - 13.1
     - 16
     - top release run
   * - Both levels' netlists, 20 switches at random phase with all lanes busy (zero delay)
     - 14.13 at most, 270 reports checked, none lost
     - 16
     - ``make rate-switch-gl``, top-r9 with lane-r9


6 Resets
========

The block has two resets. Both are asynchronous at the pins and released
through two-flop synchronizers, and the sample clocks must keep running
through ``rst_n`` (section 3.2). Their minimum lengths are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 64 ``clk_narrow`` cycles (85.3 ns)
     - the sample domain of every level, the table selection and the retune queue, then starts table initialization
   * - ``presetn``
     - 8 ``pclk`` cycles (80 ns)
     - the APB registers only

A power-on reset must assert both. The length of ``rst_n`` covers the switch
to ``clk_wide`` (8 cycles), the reset synchronizers (3 cycles) and the
pclk-domain copy of the reset (four ``pclk`` cycles). After ``rst_n`` is
released, each table controller writes invalid records to both its SRAMs for
256 cycles, and until ``STATUS.ready`` is set the links stay closed and APB
table accesses complete with PSLVERR. Software must then write the
configuration and reload the tables.

The benches apply both resets at their minimum lengths. The top bench's
``resets`` test passes on the RTL, the synthesized netlist and the final
netlist (top release run). The four-state reset simulation (``make
reset-xsim``) passes on the lane RTL, the top RTL, the lane netlist and the
top netlist (top-r9 with lane-r9). In it no control output is unknown after
both resets are released.


7 Scan
======

``test_mode`` high selects ``tclk`` at the test input of all nine muxes and
at the APB clock's test gate, and ``scan_en`` high shifts. ``test_mode`` is
static in use. Shift is the only scan mode that is constrained and signed
off. Capture on ``tclk`` with ``scan_en`` low has no constraints of its own.
Mux sequencers and the first stages of synchronizers stay off the chains.

The chains of top-r9 with lane-r9 are listed below (``make
scan-shift-top``).

==========================  ====================  ==================
Chains                      Path                  Flops per chain
==========================  ====================  ==================
0 to 15                     chains 2k and 2k+1    3,277 (even),
                            through lane k        3,278 (odd)
16, 17                      top's own flops       2,381, 2,382
==========================  ====================  ==================

All 57,203 scan flops are on the chains, and the shift simulation through
every chain passes with 3,439 shift cycles. The budgets of the scan ports are
given in section 4.2.


8 Power
=======

8.1 Grid
--------

The block's supply pins are its M9 straps. The power grid, by layer, is given
below (top-r9). Pitches are per rail.

=========  ==================================  ============================
Layer      Shape                               Where
=========  ==================================  ============================
M1, M2     rails, 0.018 um                     every row
M5         straps 0.12 um, pitch 2.7 um        strip and channels
M6         straps 0.288 um, pitch 5.4 um       strip and channels
M6         lane supply pins, VDD 23 and VSS    across each lane
           24 straps of 0.288 um
M7         straps 0.544 um, pitch 10.8 um      full core height, over the
                                               lanes too
M8         straps 1.6 um, pitch 5.4 um         whole die
M9         straps 1.6 um, pitch 10.8 um        whole die
=========  ==================================  ============================

8.2 Feed assumed by the drop figures
------------------------------------

Static drop is judged with ideal supplies at bump feed points on M9. The
bumps stand at a 50 um pitch per rail, VDD and VSS offset by half a pitch in
x, which gives 56 bumps per rail. Two feed models are used. In the pad model
each bump lands on a 16 um square pad that feeds its net's M9 straps under it
along the pad's length (700 VDD and 770 VSS feed points, from ``make
top-bumps``), and this model is the one in the sign-off configuration. In the
single-point model each bump feeds one point (56 per rail). The kit has no
layer above M9, so the pad is a model, not a drawn shape (design review,
PW3), and the single-point model gives the drop without it. The M8 straps
stand at half the M9 pitch, so a bump reaches the mesh through at most
3.8 um of M9 strap. The load is the workload bench in wide mode at the
typical corner, with 3 mW per SRAM and each lane at the power of its own run.

The power figures are given below.

==================  ============================  =====================
Figure              Value                         Source
==================  ============================  =====================
Lane                23.25 mW                      lane release run
Block               248.9 mW (estimate)           top release run
SRAM                3 mW each, as specified       specification
==================  ============================  =====================

Power in the narrow and shift modes and dynamic drop have not been measured.

8.3 Shares of the 3% limit
--------------------------

The specification's 3% per rail is divided between the levels, since
their drops add. The shares and the measured drops are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - Level
     - Share
     - VDD
     - VSS
     - Source
   * - Lane, from the top's M6 to M7 vias to its cells
     - 0.75%
     - 0.61%
     - 0.57%
     - lane release run
   * - Top, bumps to the lanes' pins and the top's cells, pad model
     - 2.25%
     - 1.22% at ``u_lane7`` (estimate)
     - 1.06% at ``u_lane0`` (estimate)
     - top release run
   * - Top, as above, one feed point per bump
     - 2.25%
     - 1.78% at ``u_table3/u_sram_b`` (estimate)
     - 1.91% at ``u_table2/u_sram_a`` (estimate)
     - top-r8 with lane-r8, ``signoff run --only ir``
   * - Sum, pad model
     - 3%
     - 1.83% (estimate)
     - 1.63% (estimate)
     - both release runs
   * - Sum, one feed point per bump
     - 3%
     - 2.39% (estimate)
     - 2.48% (estimate)
     - lane release run, top-r8 with lane-r8

The lane is fed only where the top's M7 straps land on its M6 pins, so the
drop along the pins between those vias counts in the lane's share (``make
lane-feeds`` writes the points for the lane whose pins run furthest from a
via). The top's figures rest on the SRAM's power and on each lane's power
taken from its own run. Every feed point is an ideal source on the block's own M9
straps, with no bump, pad, redistribution or package resistance. The drop
ahead of the M9 straps is therefore not part of these figures and must be
budgeted by the chip on top of them.


9 Hand-off views
================

``make handoff`` (or ``handoff-lane`` and ``handoff-top``) writes the views
of both levels from their final databases into ``build/handoff/bsd_lane/``
and ``build/handoff/bsd_top/``, each with a ``MANIFEST`` that lists every file
with its source and the source's date. It stops when a copied file is older
than its database, when the lane views that the top was timed with are older
than the lane's database, when a query of a mode's SDC matches nothing, when
a port budget is left without its reference register, or when the clock
report does not reach a verdict in every mode and corner. It was run on
the release databases (top-r9 after the ECO stage, with lane-r9) and
passed, with its clock report passing in every mode and corner.

The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - View
     - Lane (lane-r9)
     - Top (top-r9)
     - Made by
   * - GDS
     - ``bsd_lane.gds``
     - ``bsd_top.gds``
     - the flow's final GDS, copied (``make lane-final`` and ``lane-clock-port-eco``; ``make top-final``, ``top-vt-eco`` and ``top-pin-bridges``)
   * - LEF abstract
     - ``bsd_lane.lef``
     - ``bsd_top.lef``
     - ``views.tcl`` of each level on the final database
   * - Liberty per corner
     - ``bsd_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``bsd_top_slow.lib``, ``_typical.lib``, ``_fast.lib`` (estimate)
     - ``views.tcl``, one session per corner with the extracted SPEF
   * - Netlist
     - ``bsd_lane.v``
     - ``bsd_top.v``
     - the flow's final netlist, copied
   * - SPEF
     - ``bsd_lane.spef``
     - ``bsd_top.spef``
     - the flow's extraction, copied
   * - SDC per mode
     - ``bsd_lane_wide.sdc``, ``_narrow.sdc``, ``_shift.sdc``
     - ``bsd_top_wide.sdc``, ``_narrow.sdc``, ``_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read on the final database with its SPEF at the slow corner
   * - Clock report
     - ``bsd_lane_clock.txt``
     - ``bsd_top_clock.txt``
     - the project's clock report, the lane alone and the whole block flat (both RESULT PASS)

The top's Liberty is an estimate because each corner joins the lanes'
Liberty views and the SRAM's single typical view. One extraction serves all
three corners, because the kit's extraction rules are given for one corner.
The kit's SRAM has a LEF and a Liberty view only, so its cells are empty in
the top's GDS, and the chip must take the SRAM's LEF and Liberty from the
kit. The SDC files are flat, so the chip can read them without the
``signoff`` command's SDC procedures or the project's own.


10 Lane views in the top
========================

The lane's abstract and Liberty views (``build/bsd_lane_views``), with which
the top was built and signed off, were compared with lane-r8's routed database
and with the lane master in top-r7's database. The comparison was run once by
hand in OpenROAD and is not part of the flow. For lane-r9, ``make
top-lane-refresh`` compared the new abstract with the lane master in the
routed top-r8 and found no difference (254 pins and 12 obstruction shapes),
so the rows on the outline, pins and obstructions hold for it as well.
top-r9 was built with lane-r9's views. The LEF's use of the clock pins, the
Liberty supply pins and area, and the handed-off views were read again on
the release hand-off, and the top database's use of the clock pins on
top-r8. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Item
     - Result
     - Verdict
   * - Outline
     - 89.370 x 126.900 um in the LEF, the routed lane and the top's master
     - match
   * - Pins
     - 254 in each (252 signal pins and ``VDD``, ``VSS``), with the same names, directions, layers and rectangles. Every signal pin is on M5 at the north edge. ``VDD`` and ``VSS`` are 23 and 24 M6 straps from x 1.08 to 88.29 um.
     - match
   * - Obstructions
     - One rectangle, x 1.080 to 88.290 um and y 1.021 to 126.900 um, on M1 to M6 and the six Vt layers, the same in the LEF and the top's master. It covers every routed shape of the lane on M1 to M6, and the lane has no shape above M6.
     - match
   * - Placement in the top
     - All eight lanes locked, R0 in the south row and MX in the north row, with no signal pin unconnected
     - match
   * - Use of the clock pins
     - The LEF and the routed lane mark ``clk_wide``, ``clk_narrow`` and ``tclk`` as signal pins. The top's database marks them as clock pins.
     - differs, no effect on the layout
   * - Liberty supply pins
     - ``VDD`` and ``VSS`` are plain input pins of 0 fF in all three corners, where the LEF gives them as power and ground.
     - differs
   * - Liberty area
     - 5,892.768 um2 in lane-r9's views (5,756.969 um2 in lane-r8's), about the lane's cell area (5,893.8 um2, lane release run), against an outline of 11,341.1 um2
     - differs
   * - Liberty pins and arcs
     - The same 254 pins and the same arcs in all three corners. The 16 probe bits that the lane does not read (``probe_i`` and ``probe_q`` bits 0 to 3 and 8 to 11) have no arc.
     - match
   * - Handed-off lane views
     - The LEF of lane-r9 is identical to the one in ``build/bsd_lane_views``, and the Liberty files hold the same lines in another order. The lane GDS is the one that the top release run read.
     - match

Sign-off's ``macros`` check also found no difference between the lane's LEF
and the layout, or between its Liberty and its LEF (top-r7 sign-off,
top-r8's full run, top-r8 with lane-r9 in release 1.0, and the top release
run).


11 Open items
=============

The items below give the state of sign-off, the misses that only the
project's own reports find, and the figures not yet known.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure
     - Source
   * - Top sign-off
     - SIGNOFF PASS with the release bars, 30 checks, ``levels`` among them on the lane's release run (setup +6.4 ps wide at SS, hold +2.3 ps in shift at FF, 248.9 mW). The mutants check caught 28 of 30, and 17 of 20 in control logic, with survivors 8, 17, 91, 95 and 104. The kernel ended both Yosys jobs of the check, so no survivor was tried for equivalence, and the check passed on the caught counts alone. The sign-off run of top-r9 at ``d9d791a`` had proved survivor 91 equivalent.
     - top release run
   * - Lane sign-off
     - SIGNOFF PASS with the release bars, 28 checks (setup +9.7 ps at SS, hold +2.6 ps at FF, drop 0.61% VDD and 0.57% VSS, 23.25 mW). lane-r8's release run had failed its bench on test=period and test=normal_pilots.
     - lane release run
   * - Lane bench, test=period and test=normal_pilots
     - Both pass on lane-r9 (review findings RV4 and RV5): every report carries the frame length sent at about 1% off the nominal samples per symbol, and the last pilot window of a normal frame is placed exactly. About 0.4% of searches read a wrong pilot flag at any offset (review finding RD7, plan 4.5).
     - lane release run
   * - Rebuild from a clean checkout
     - ``make signoff`` from a clean checkout of ``34746e8`` rebuilt both levels from synthesis to GDS, ECO stage included, and passed all 20 of its steps: the lane's sign-off (SIGNOFF PASS, 27 checks), the top's sign-off (SIGNOFF PASS, 29 checks) and every project report (flat timing, clock report, scan shift of both levels, four-state reset, full-netlist rate switch, SLVT share, channels, hand-off). Its figures equal those of the release runs and of the reports on the release databases. The lane release run read the lane database of this rebuild, and the top release run read top-r9's database, which was built step by step and has the same placement and routed timing as the rebuild.
     - run record of release 1.1
   * - Flat timing over both levels
     - Passes 66 of 66 limits on top-r9 with lane-r9 (setup +6.4 ps wide and +52.3 ps narrow and shift at SS, hold at FF +2.6 ps in wide and narrow and +2.3 ps in shift).
     - ``make flat-sta``, top-r9 with lane-r9
   * - Lane timing view against flat timing
     - The lane's timing view reads probe paths about 37 ps better than flat timing (+79.5 ps against +42.2 ps in wide at SS, top-r8 with lane-r8), because it carries no derate (``write_timing_model`` ignores ``set_timing_derate``) and its check arcs are scalars at zero input slew. Flat timing passes with top-r9, so the gap costs no limit in this release. The budgets between the levels are not yet set from flat timing (design review, PW2).
     - sign-off and ``make flat-sta``, top-r8 with lane-r8; ``make flat-sta``, top-r9 with lane-r9
   * - Slew at the lanes' configuration inputs
     - Flat timing lists one lane input pin over the cells' 320 ps, ``u_lane6/hold5181/A`` on ``cfg_center[16]`` at 320.14 ps (0.14 ps over), at the slow corner only. The lane's timing view carries no limit on its inputs, so sign-off's electrical check does not see these pins, and flat timing lists them without judging them. Only the top's flow constraints, which set the cells' 320 ps on the design, hold them to the limit.
     - ``make flat-sta``, top-r9 with lane-r9
   * - Clock report on top-r9 with lane-r9
     - passes in both functional modes at every corner, flat and on the lane alone (90 of 90 limits): insertion 536.8 ps wide and 533.1 ps narrow, block skew 81.0 ps and 82.1 ps, lane skew 37.2 ps, at the slow corner (section 3.3). With top-r8 and lane-r9 the block skew was 85.1 ps and 93.7 ps.
     - ``make clock-report``, top-r9 with lane-r9
   * - Lane utilization at the floorplan
     - 53.12% of the frozen core against the specification's 52% (within one point). The lane's RTL grew after the freeze (41,011 cells against 40,022), and the outline stays frozen at lane-r8's core, on which the locked die area and the top's floorplan rest.
     - ``make check-floorplan``, lane-r9
   * - Back-annotated scan simulation (design review, RC1)
     - not run. Sign-off's hold in shift passes at every corner (worst +2.3 ps at FF), and the shift simulation without cell delays passes (section 7).
     - top release run
   * - CI time
     - about 34 minutes (2,013 s) against the 20 minutes aimed at. The floor is the top's mutants check.
     - landing run of ``34746e8``
   * - SRAM layout
     - not in the GDS, see section 9
     - none
   * - Insertion and skew of ``tclk`` in shift, from the corner pins
     - not measured
     - none
   * - Lane's reference registers at the typical and fast corners
     - not measured (section 4.3)
     - none
   * - Clock budget of the specification (section 3.3)
     - 340 ps at the retune registers on top-r7, against the mean arrivals. The retune outputs still pass (section 4.2). The budget is to be restated (design review, VT1).
     - top-r7 sign-off
   * - Lane Liberty supply pins and clock-pin use
     - see section 10
     - lane-r9 views
