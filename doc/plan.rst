.. ============================================================================
.. plan.rst  Band-scan detector specification
.. ============================================================================

=====================================
Band-Scan Detector: Specification
=====================================

1 Overview
==========

The band-scan detector finds DVB-S2 transponders in the probe outputs of the
channelizer of a digital channel-stacking switch. It tells the channelizer,
by 64-bit retune commands, where each transponder sits and how narrow a slot
it can take. The block is implemented in ASAP7 at 1.125 GHz as eight hardened
probe lanes (``bsd_lane``) and a top level (``bsd_top``) that holds eight
256x64 SRAMs.

Each lane takes two probes. A probe carries complex 8-bit I/Q samples at up to
one sample per cycle and is never back-pressured, so the throughput is fixed at
two samples per lane per cycle in both rate modes. Each probe feeds a
differential stage, a correlator bank with one correlator per spacing
hypothesis, a peak picker, a frame tracker and a pilot-aided estimator. A packer
sends the reports of both probes to the top over one valid/ready link.

The top merges the eight links round-robin, sizes each slot, updates the
transponder tables, schedules retune commands and holds the APB3 registers.

The main parameters are given in the table below.

=========================  ============  ====================================
Parameter                  Value         Note
=========================  ============  ====================================
``NUM_HYP``                2             spacing hypotheses per probe (2 to 4)
Probes                     16            probe p is served by lane p/2
RF inputs                  4             probes 4j to 4j+3 belong to input j
Records per table          256           one table pair per RF input
Report width               111 bits      section 4.8
Time unit                  444.444 ps    one cycle of 2.25 GHz
Peak latency               10 cycles     section 4.4
=========================  ============  ====================================

``NUM_HYP`` was set by trial synthesis of the lane. With 3 hypotheses the lane
came to about 50,700 cells (about 4,650 for each correlator and 2,000 for the
differential stage of each probe) against the requirements' 26,000. With 2 it is
estimated at about 41,000 cells, which is the nearest to the plan within the
allowed range. ``NUM_HYP`` is set in the package ``bsd_pkg`` and used as the
default of every module that needs it, because the top instantiates the lane
without overrides.

The planned sizes follow from that trial synthesis at ``NUM_HYP`` = 2, and
the requirements' estimates stand beside them in the table below. The block's
planned total is 8 x 40,000 + 29,000 = 349,000 cells, against the
requirements' 226,000. No cell is added or removed to meet a size.

==============  ==============  ======================  =======================
Level           Planned size    Requirements' estimate  Source of the plan
==============  ==============  ======================  =======================
``bsd_lane``    40,000 cells    26,000 cells            trial synthesis, 39,981
``bsd_top``     29,000 cells    18,000 cells            synthesis for top-r2,
                (own logic)                             29,026
==============  ==============  ======================  =======================


2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The four clocks are given in the table below. Their SDC names equal their port
names at both levels.

==============  ============  ===================================  ===========
Clock           Period        Source                               Relation
==============  ============  ===================================  ===========
``clk_wide``    888.889 ps    converter, 4.5 GS/s / 4, SW corner   async
``clk_narrow``  1333.333 ps   converter, 3.0 GS/s / 4, SW corner   async
``tclk``        10 ns         tester, scan shift, SW corner        async
``pclk``        10 ns         APB host, east edge                  async
==============  ============  ===================================  ===========

Nine instances of ``bsd_clk_mux`` (one in the top, one in each lane) make the
sample clock of their level from ``clk_wide``, ``clk_narrow`` and ``tclk``.
Each mux holds one integrated clock gate per input and an OR of the three gated
clocks, all behind wrapper modules (``bsd_clk_gate``, ``bsd_clk_or``).

2.2 Clock mux sequencer
-----------------------

The two functional gates are enabled by a break-before-make sequencer. The
request for ``clk_narrow`` is ``clk_sel`` while ``rst_n`` is high, and
``clk_wide`` is requested otherwise.

* ``wide_en`` is a flip-flop on raw ``clk_wide``. The request and
  ``narrow_en`` each pass one first-stage flip-flop on ``clk_wide``, and
  ``wide_en`` is the second stage of both: it is set when the request asks for
  wide and ``narrow_en`` was low, and cleared otherwise. A side therefore moves
  two edges after its inputs.
* ``narrow_en`` is a flip-flop on raw ``clk_narrow`` with the same rule
  mirrored. It is also cleared asynchronously while ``rst_n`` is low, because
  the clock gate's latch lets the pulse in progress finish.
* The gate enables are ``wide_en & ~test_mode`` and ``narrow_en &
  ~test_mode``. The ``tclk`` gate is enabled by ``test_mode``.
* ``clk_ack`` is a flip-flop clocked by the mux output that samples
  ``narrow_en``. It shows the selection that is actually running, and changes
  only on the first edge of the new clock.

Two rules of use follow from the synchronizers. ``clk_sel`` must hold until
``clk_ack`` follows it, because a shorter pulse can reach one side's
synchronizer and not the other's. ``rst_n`` must stay low for at least 3 ns,
which the minimum length of section 2.6 covers with a wide margin.

The sequencer flip-flops keep their written encoding (``fsm_encoding`` is
``"none"``, see Yosys FSM Passes, section "Detect, extract, recode, map") and
are not scanned. Each flip-flop powers up unknown and resolves within three
raw ``clk_wide`` cycles of ``rst_n`` being low, because the request is then wide
and ``narrow_en`` is cleared directly.

2.3 Modes
---------

Sign-off has three modes, listed below.

========  =============================================================
Mode      Case analysis and clock stops
========  =============================================================
wide      ``test_mode`` = 0; ``clk_narrow`` stopped at its gate output
narrow    ``test_mode`` = 0; ``clk_wide`` stopped at its gate output
shift     ``test_mode`` = 1, ``scan_en`` = 1; ``tclk`` reaches every
          scanned flip-flop
========  =============================================================

In both functional modes both raw clocks are defined, so the sequencers run.
The enables themselves are never held constant, so the clock-gating checks stay
live. In the top, ``pclk`` passes a test gate (``bsd_test_clk``) that selects
``tclk`` when ``test_mode`` is high.

2.4 Time base
-------------

Time is counted in units of 444.444 ps (tu). The top's 32-bit counter
``time_now`` steps by 2 on each ``clk_wide`` cycle and by 3 on each
``clk_narrow`` cycle, chosen by the top mux's ``clk_ack``, which shows the
clock that is running. ``rst_n`` clears ``time_now``. The first edge after a switch still adds the old step
for the whole clock stop before it, so ``time_now`` falls 4 to 7 tu behind at
each switch to ``clk_narrow`` and 1 to 3 tu behind at each switch to
``clk_wide``.

The bounds are checked at every clock stop by the full-netlist rate-switch
simulation (``make rate-switch-gl``), which compares the count at a lane's
``time_now`` pins with the time between the block clock's edges. Its run on
the netlists of lane-r9 and top-r8 (20 changes of ``rate_mode``, with
withdrawn and overtaken pairs) gave the figures below, and it failed on a
copy of the RTL whose clock mux hands over one ``clk_narrow`` cycle later
(7.21 to 8.40 tu at the switches to ``clk_narrow``).

==============  ============  ==========
Switch to       Lost (tu)     Bound (tu)
==============  ============  ==========
``clk_narrow``  4.13 to 6.45  4 to 7
``clk_wide``    1.52 to 2.81  1 to 3
==============  ============  ==========

The top testbench cannot check them, because no port shows ``time_now`` and
sign-off's design check fails a testbench that reaches inside the design.

Every lane registers ``time_now`` at its pin, so a lane's time
register lags the top's counter by one cycle (2 or 3 tu). All comparisons of
times are wrap-safe: time a is reached at time b when ``b - a``, taken as a
signed 32-bit number, is not negative.

2.5 Rate switch
---------------

``bsd_rate_ctrl`` in the top runs the switch on the top's sample clock. The
sequence is given below, with the worst-case counts used for the 16-cycle
budget.

=====  ======================================================  ===============
Step   Action                                                  Cycles
=====  ======================================================  ===============
1      ``rate_sel`` synchronized (two flip-flops)              1 to 2 old
2      links closed (``rpt_ready`` low), ``rt_valid`` held     1 old
       low from the next edge
3      links settle, then ``clk_sel`` is driven to the nine    9 old (wide),
       muxes                                                   4 old (narrow)
4      each mux closes its old gate (two flip-flops)           2 to 3 old
5      each mux opens its new gate (two flip-flops), and its   2 to 3 new
       ``clk_ack`` follows on the first new edge
6      every ``clk_ack`` read, links reopened, ``rate_mode``   1 new
       updated, ``rt_valid`` released on the next edge
7      ``rpt_ready`` registered in the merge, so the lanes     1 new
       see the links open one edge later
=====  ======================================================  ===============

The rate controller reads the nine ``clk_ack`` signals without synchronizers.
Each changes only on the first edge of its mux's new clock, which after the
switch is the top's own clock source, and the lanes' acknowledgements are used
only once the top's own ``clk_ack`` has followed ``clk_sel``. They are
therefore timed as lane-to-top paths in each mode, like the report links.

During the settling step every clock still runs with the links closed, so no
report or command is in flight when a clock stops, and a request withdrawn in
that time reopens the links without moving any clock. The top's old clock
then runs for at least 10.6 ns after the edge, so a second edge less than
10.6 ns after the first is always seen before the first switch can end. A
``rate_sel`` level held for less than one cycle of the top's clock can be
missed by the synchronizer, and then nothing happens, so the channelizer must
hold each level of ``rate_sel`` for at least two ``clk_narrow`` cycles
(2.667 ns).

If the synchronized ``rate_sel`` differs from ``clk_sel`` when the last
acknowledgement arrives, ``clk_sel`` is driven again without reopening the
links, and ``rate_mode`` changes only when the two agree. A request overtaken
by a newer one therefore changes nothing, and the switch time is counted from
the later edge. The worst such pair has its second edge just miss the drive of
``clk_sel``, which leaves 2 old cycles to that drive, 3 old and 4 new cycles to
the first acknowledgement, and 3 new and 4 old cycles back.

The resulting times, in ``clk_narrow`` cycles from the last edge of
``rate_sel`` to the first edge of the top's clock at which the lanes see
``rpt_ready`` high again, are given below by the rate before the first edge.
A withdrawn pair takes steps 1, 6 and 7 only.

===========================================  ============  ============
Case                                         From wide     From narrow
===========================================  ============  ============
Single switch                                12.7 to 15.0  10.7 to 13.3
Pair withdrawn while the links settle        at most 2.7   at most 4.0
Pair overtaken after ``clk_sel`` moved       at most 13.7  at most 14.7
===========================================  ============  ============

An earlier issue of this table counted to the reopening of the links and
left out step 7. The full-netlist rate-switch run on top-r7 with lane-r8
(``make rate-switch-gl``, 20 switches and 6 pairs) measured single switches
of 12.95 to 14.13 cycles from wide and 11.14 to 12.19 from narrow, withdrawn
pairs of 3.25 to 3.98 cycles from narrow, and overtaken pairs of 8.83 to
9.84 cycles from wide, all inside the table.

The channelizer must hold ``rt_ready`` low from before its own clock change
until ``rate_mode`` matches its new rate. While the links are closed, samples
are still accepted, but samples presented while ``rate_mode`` differs from
``rate_sel`` are not guaranteed to be processed. When a lane sees
``cfg_rate_mode`` change, every correlator restarts its fill count, and every
tracker and estimator returns to idle (section 4).

2.6 Resets
----------

There are two resets, described in the table below.

===========  ==============  ===============================================
Reset        Minimum length  Clears
===========  ==============  ===============================================
``rst_n``    64 clk_narrow   sample domain of every level, the table
             cycles (85 ns)  selection, the retune queue; starts table
                             initialization
``presetn``  8 pclk cycles   APB registers (pclk domain) only
             (80 ns)
===========  ==============  ===============================================

``rst_n`` is synchronized into each sample domain by two flip-flops and acts
as a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous
reset. The sample clocks keep running through ``rst_n``. Inside each mux
``rst_n`` requests ``clk_wide`` (section 2.2), and the ``clk_sel`` register in
the top is reset asynchronously to wide and kept off the chains. ``rpt_valid``,
``rpt_ready`` and ``rt_valid`` are gated with the raw ``rst_n`` and fall as
soon as it is asserted. The minimum length covers the switch to ``clk_wide``
(8 cycles), the reset synchronizers (3 cycles), and the pclk-domain copy of
the reset that ends every handshake between pclk and the sample domain (four
pclk cycles, 40 ns).

After ``rst_n`` is released, each table controller writes an invalid (all-zero)
record to all 256 addresses of both its SRAMs (256 cycles). Until that ends,
the links stay closed, the scheduler issues nothing, and APB table accesses and
commits complete with PSLVERR. Software must reload the plan after every
``rst_n``. ``STATUS.ready`` rises within about 260 sample cycles and three
pclk cycles after ``rst_n`` is released (two synchronizer stages, 256 cycles
of initialization, the pclk synchronizer), plus a rate switch that the
release starts. If ``rate_sel`` asks for narrow when ``rst_n`` is released,
the block leaves reset on ``clk_wide`` and then switches as after an edge of
``rate_sel``.

``presetn`` alone returns the APB registers to their defaults. The sample
domain keeps running with the configuration that it last received. A
configuration update or table access in progress is completed or abandoned as a
whole: the request and its data are held until the sample domain answers, and
only then are they cleared (section 5.6). A transfer counts as in progress
from its setup phase, so one cut by ``presetn`` after that phase may still
take effect, as a whole. ``rst_n`` alone leaves the APB
registers as they are. While the sample domain is in reset or initializing,
every APB access that needs it completes with PSLVERR.

No port accepts a transfer while the logic behind it is in reset: ``rpt_ready``
and ``rt_valid`` are low during ``rst_n``, and ``pready`` is driven only by
pclk-domain logic that ``presetn`` holds idle.

2.7 Reset verification
----------------------

Every reset in the testbenches is applied for exactly its minimum length. The
top testbench's run ``resets`` holds the tests ``reset_start``, ``resets``,
``reset_transfers`` and ``reset_rate_switch``. The requirements on resets and
the runs that cover them are given in the table below.

===========================================  ===================================================
Requirement                                  Covered by
===========================================  ===================================================
``rst_n`` alone in mid-traffic               top ``resets`` (a command waiting at the retune
                                             port, probes fed), lane ``reset``
``presetn`` alone in mid-traffic             top ``resets``, top ``rv9`` (a table write waiting
                                             behind a copy)
Access in the first cycle after ``rst_n``    top ``resets`` (COMMIT refused with PSLVERR, a
                                             ``rate_sel`` edge served within 16 clk_narrow
                                             cycles plus three clk_wide cycles of the reset
                                             synchronizer), lane ``reset``
Access in the first cycle after ``presetn``  top ``resets`` (ID read), top ``rv9`` (a window
                                             write waits on ``pready``)
Alone and together at minimum length         top ``resets``, four-state reset run (both
                                             resets, RTL and netlists)
From a random start state                    top ``resets`` (both resets from the power-up
                                             state), four-state run from an unknown start,
                                             lane ``reset_random``
Each cycle of a transfer between clocks      top ``resets`` (table write, configuration update
                                             and commit, 10 pclk cycles each, under ``rst_n``,
                                             ``presetn`` and both)
Each cycle of a rate switch                  top ``resets`` (``rst_n`` in each of 16 clk_narrow
                                             cycles, both directions), lane ``reset_random``
                                             (6 points)
No port accepts a transfer in reset          every top run (``rt_valid`` low during ``rst_n``,
                                             ``pready`` low during ``presetn``)
Table read crossing in each cycle            not covered
``presetn`` alone from power-up              not covered
===========================================  ===================================================

In ``reset_rate_switch`` the switch that follows ``rst_n`` took at most 12.9
clk_narrow cycles. In ``reset_transfers`` under ``presetn`` alone, every table
write and every commit took effect at all 10 offsets.

The four-state reset simulation (``make reset-xsim``) runs the lane and the
top, each as RTL and as a netlist, the top netlist with the lane netlist
inside it. With top-r7 and lane-r8 it passed. Every control output of the top
stayed known for 700 ns after release, and each of the nine mux clocks gave
789 known rising edges.

The transfer sweep steps one pclk cycle at a time with a random offset, so a
given cycle of the sample clock within a crossing is hit only at random. The
testbench as sign-off runs it starts from zeros, and random start states come
only from runs made by hand and from the gate-level runs of sign-off.


3 Levels and floorplan
======================

3.1 Levels
----------

The design has two hardened levels.

============  ============  ===================================================
Level         Instances     Contents
============  ============  ===================================================
``bsd_lane``  u_lane0 to 7  two probe chains, packer, clock mux, reset sync
``bsd_top``   one           eight lanes, merge, slot sizing, tables, retune
                            scheduler, APB, configuration, rate control, mux
============  ============  ===================================================

Lane k serves probes 2k and 2k+1. Lanes 2j and 2j+1 serve RF input j.

3.2 Floorplan
-------------

The lanes stand in two rows of four. Column j holds lane 2j in the south row
(R0) and lane 2j+1 in the north row (MX), so every lane's pin edge faces a
central strip that holds the top's logic and SRAMs. The merge and the top's
clock mux sit at the centre of the strip. The SRAMs stand in four facing pairs
(MY and R0, pins toward a shared controller column) in the east half of the
strip, near the APB block at the east edge. The retune port registers sit near
the south-east corner. The lane outline is derived from trial synthesis at 52%
utilization and recorded in the run records. Probe buses rise from the south
edge over the south row on M7 and enter the lanes from the strip. Each probe
port is buffered in the strip's bottom row straight north of its port, for
the lanes of both rows, since no cell can stand under the bus over the south
row; the port net is then a straight M7 wire over the south lane, and the
net from the buffer to the lane pin, across the strip for a north-row lane,
is left to repair, which adds the hold delay for the probe inputs behind the
buffer. (In run top-r6 the buffers stood next to the lane pins; the router
then took the port nets along the south edge and up the channels on M3 and
M4, side by side, and the north lanes' probe inputs missed setup by up to
182 ps.)

3.3 Clock distribution
----------------------

Two matched trunks, ``clk_wide`` and ``clk_narrow``, run side by side from the
south-west corner up the west channel to the strip and then as a balanced tree
to the nine mux inputs, with the same buffers and layers on both. ``tclk``
follows the same route without matching.

Each lane takes its clocks from a column node of the tree. The top's mux
takes them from the nearer row root, one stage ahead, because the top's own
tree spans the whole strip and is about 80 ps longer than a lane's. Fed
like a lane, the top's registers took their clock about 80 ps after the
lanes' registers at the fast corner, and the lanes' report outputs, which
reach the merge's registers over a few um of wire, took 2,829 hold buffers
(top-r9, read in run top-r10). The lanes' report valid bits, with 38 ps of
setup at the slow corner in top-r9, bound how far ahead the top may move.

The insertion budget is set by the retune port. A command must reach
``rt_cmd`` within 888.9 - 440 - 25 = 424 ps of the clock edge at the corner
pins, and clock-to-output and the wire to the south-east corner take about
80 ps, so the retune registers must be clocked at most about 340 ps after the
corner pins. The skew limit of 100 ps across the block then puts every other
register at most about 440 ps after the corner pins. The budget is therefore
about 250 ps from the corner pins to a lane's clock pin and 190 ps through the
lane's mux and tree, well inside the 600 ps insertion limit, with the top's
own registers between 340 and 440 ps.

The clock buffers of both levels are SLVT, and so are the cells of the nine
muxes and the gates behind them. This departs from the Vt plan, which gives
clock buffers the flops' LVT, because the trunks alone take about 336 ps at
the slow corner and an LVT lane tree of about 375 ps put the lanes'
registers near 700 ps from the corner pins. SLVT takes about 15% off each
stage. In the lane the tree is rooted at the mux output and at the four
gated probe clocks, so that the raw clocks carry no buffers ahead of the
mux gates and the sequencer flops are not balanced to the sample domain,
which they meet only through synchronizers. With both changes the lane's
tree came to 244 ps after its pins at the tree step (run lane-r8). The clock
cells are under 2% of each level's cells and count into the 35% SLVT share.

The APB clock is muxed between ``pclk`` and ``tclk`` by two gates and an OR
in the top. The three cells stand together at the centre of the APB
registers, where the tree of the gated clock begins, and ``tclk`` reaches
its gate from the nearest trunk stage. In shift mode the APB registers and
the sample registers are then clocked from the same trunk stage with no
long unbuffered wire between a gate and the tree. Standing apart, 128 um
of gated clock wire put the APB registers 107 ps behind the sample
registers and broke hold on the paths between them (top-r7).

The mux is selected by ``test_mode`` alone, which is static in every mode
(low in ``wide`` and ``narrow``, high in ``shift``) and held so by case
analysis in each mode's constraints. Both gates are ``ICGx4`` cells. The
``pclk`` gate's enable is ``test_mode`` inverted and its test enable is tied
low, and the ``tclk`` gate takes ``test_mode`` as its enable and ``scan_en``
as its test enable. The OR is an ``OR2x2``. In top-r8 the gates are LVT,
the OR is RVT, ``pclk`` reaches its gate from the east edge through one
SLVT ``BUFx12f`` and ``tclk`` from the ``tclk`` trunk's mux stage, and
``test_mode`` comes through a buffer that also drives the ``test_mode``
pins of ``u_lane6`` and ``u_lane7``.
The gates' clock-gating checks and the pulse width at the OR are judged by
sign-off in every mode (``clocks``).

3.4 Power
---------

Lanes have M1 and M2 rails and M5 and M6 straps, with pins on the horizontal
M6 straps. The top joins them through vertical M7 straps over every lane, which
cross every M6 strap of both rows and the M8 straps above. The top has an M8
and M9 mesh over the whole die. Static IR drop is judged from bumps on
M9 at a 50 um pitch per rail, with 3 mW per SRAM. Each bump lands on a 16 um
square pad, which feeds its net's M9 straps under it along the pad's length.
In the strip and the channels the M5 straps stand 2.7 um apart per rail,
because the 18 nm rails between straps carry most of the drop at the strip's
clock buffers. The M8 straps, 1.6 um wide, stand 5.4 um apart per rail, half
the M9 pitch, so a bump's M9 strap meets an M8 crossing of its own rail
within 3.8 um. The drawn grid then meets the bumps' share of the limit from
one feed point per bump, without the pad (top-r8: 1.78% VDD and 1.91% VSS;
at 10.8 um, top-r7 read 3.21% and 2.53% with the same single points). The
sign-off configuration keeps the pad model, which top-r8 passes at 1.19%
VDD and 1.04% VSS. The 3% limit is shared out as
0.75% inside a lane and 2.25% from the bumps to the lanes' pins and the top's
cells. A lane is judged from the points where the top's M7 straps land on
its M6 pins, so the drop along the pins between those vias falls in the
lane's share (lane-r8: 0.40% VDD and 0.59% VSS).

3.5 Outline and RTL freeze
--------------------------

The lane's outline follows from its trial synthesis at 52% utilization, and
the die from two rows of four lanes around the strip. The routed lane
(lane-r7) fills 53.4% of its core with cells. The figures below come from
lane-r7 and top-g16.

=============================  ==================  ============================
Item                           Size (um)           Basis
=============================  ==================  ============================
Lane die (``bsd_lane``)        89.37 x 126.90      cells at 52% of the core
Lane core area                 10,878.6 um2        sign-off placement figure
Strip between the lane rows    409.6 x 74.5        SRAM pairs with 16 um gaps
Die (``bsd_top``)              409.6 x 330.5       two lane rows and the strip
=============================  ==================  ============================

The RTL is frozen from the commit that states this section. After the
freeze, a change to the RTL needs a reason from a report, a review or a
failing test, given in its commit message, and every level it touches is
taken through the flow and sign-off again. The lane's core is held at the size
above (``LANE_CORE_UM``) rather than derived again from a later synthesis,
so that a changed lane keeps its pins and the top its floorplan. The PLS
pilot flag and the exact pilot windows of sections 4.5 and 4.6 were such
a change (lane-r9, 41,011 cells, 53.1% of the core before scan). The scan
followers of section 6 took the lane back under 52% of the same core
(lane-r10).


4 Lane
======

4.1 Pipeline and latency
------------------------

Each probe's chain is a fixed pipeline that advances every cycle. A sample
presented at the lane's pins in cycle c is captured at edge c, and the stages
below follow.

=====  ====================  ================================================
Edge   Unit                  Register
=====  ====================  ================================================
c      ``bsd_probe_in``      sample and valid at the pin
c+1    ``bsd_diff``          4-bit sample enters the delay line
c+2    ``bsd_diff``          product per hypothesis (3-bit I, 3-bit Q)
c+3    ``bsd_corr``          product enters the history
c+4    ``bsd_corr``          five partial sums of five taps
c+5    ``bsd_corr``          correlation I and Q
c+6    ``bsd_corr``          magnitude, I and Q
c+7    ``bsd_corr``          hit flag, noise floor
c+8    ``bsd_peak``          best hypothesis
c+9    ``bsd_peak``          look-ahead register
c+10   ``bsd_peak``          peak event and timestamp
=====  ====================  ================================================

The sample-to-peak-timestamp latency is therefore 10 cycles for every
hypothesis and spacing. Stages hold a valid bit, so a cycle without a sample
moves through the pipeline as an empty slot.

4.2 Input and differential stage
--------------------------------

``bsd_probe_in`` registers ``probe_valid``, ``probe_i`` and ``probe_q`` and
cuts each 8-bit component to 4 bits by keeping bits [7:4] (floor division by
16). The cut sample is x[n] = a + jb.

``bsd_diff`` holds a delay line of the last seven cut samples, which shifts on
each valid sample. For each hypothesis h with spacing S_h (2 to 6) it forms

  p_h[n] = x[n] conj(x[n - S_h]),  P_I = a c + b d,  P_Q = b c - a d

where x[n - S_h] = c + jd. Each component is then rounded and saturated to 3
bits by ``sat3((P + 16) >> 5)``, where ``>>`` is an arithmetic shift and
``sat3`` clamps to -4 to 3. Detection needs a symbol magnitude of at least 90
at the probe (64 per component at 45 degrees); below that, the products of
some carrier phases round to zero and a SOF can be missed.

4.3 Correlator
--------------

``bsd_corr`` is instantiated once per hypothesis and probe. It holds a history
of 145 products (24 x 6 + 1) that shifts on each valid product. The newest
product is entry 0. For spacing S the correlation is

  C[n] = sum over k = 0..24 of w_k h[k S]

where h[i] is history entry i. The SOF field 0x18D2E82, sent as pi/2-BPSK,
gives the differential signs d_m = b_m b_(m-1). The pi/2-BPSK mapping of
ETSI EN 302 307-1 (section 5.5.2.2) places the symbols b_0, b_2, b_4 (the
standard's first, third, fifth) at 45 degrees and b_1, b_3 a quarter turn
further, so the product of symbol m with symbol m-1 is j d_m for odd m and
-j d_m for even m, counting m from 0. A SOF at zero frequency offset then
correlates to a positive real C and an angle of 0. The sign of tap k is therefore
e_m = d_m (-1)^(m+1) with m = 25 - k, and for the product entry (P_I, P_Q) at
tap k the terms are ``I += e P_Q`` and ``Q += -e P_I``. The 25 signs e_1 to
e_25 are given below, first transmitted first.

  ``- - - - + + + + - + + + - + + - - + - - + - + + -``

A noiseless SOF at zero offset, with each symbol held for S samples at +48 or
-48 per component (+3 or -3 after the cut), gives every tap a product of
(0, 1) or (0, -1). C is then (25, 0) at the SOF end and the angle is 0. The
case ``sof_standard`` (S = 2 on hypothesis 0, S = 3 on hypothesis 1) gives
C = (25, 0) at all four peaks and angle 0 in all four reports, including the
pilot angle of the refined report, in the model and in the lane testbench.

The magnitude is ``mag = |C_I| + |C_Q|`` (at most 200). The noise floor is a
16-bit saturating accumulator, updated on each valid product once the history
is full:

  nf[n] = clamp(nf[n-1] + mag[n] - (nf[n-1] >> 6), 0, 65535)

The accumulator is a single 16-bit saturating add and subtract that closes in
one cycle. A hit is ``256 mag[n] > T nf[n-1]``, with the threshold factor T
from ``cfg_threshold`` (4 bits, so the threshold is T/4 of the mean magnitude).

A correlator counts the valid products that have entered since the last
reset, enable, spacing change or rate-mode change (its fill count). Its noise
floor is zero and frozen until the 160th product, which covers the history and
the delay line, so stale or unknown history is never used. It reports no hit
before the 512th product, so that the floor has settled over more than five
time constants (64 products each) first.

The delay line and the history of each probe are clocked through a clock
gate (``bsd_clk_gate``) each, enabled by the valid bit of the stage that
feeds them (``sample_valid`` and ``prod_valid``). No other register has an
enable gate.

4.4 Peak picker
---------------

``bsd_peak`` selects, for each sample, the hypothesis with a hit and the
largest magnitude (the lowest index on a tie); best[n] is that magnitude, or 0
where no hypothesis has a hit. Sample n is a peak when best[n] is not zero,
best[n] > best[n-1] and best[n] >= best[n+1], where an empty cycle counts as 0.
After a peak, no further peak is declared for the next 32 cycles. The peak
event carries the hypothesis index, its spacing, the correlation I and Q of
that hypothesis, and the timestamp, which is the lane's time register in the
cycle after the decision (edge c+10).

4.5 Frame tracker
-----------------

``bsd_frame_track`` accepts a peak only when the next one lands a legal
PLFRAME length later. The legal lengths L_k, in symbols, are listed below.

===  ======  ===================  ===  ======  ===================
k    L_k     Frame                k    L_k     Frame
===  ======  ===================  ===  ======  ===================
0    32490   normal QPSK          8    8190    short QPSK
1    33282   normal QPSK, pilots  9    8370    short QPSK, pilots
2    21690   normal 8PSK          10   5490    short 8PSK
3    22194   normal 8PSK, pilots  11   5598    short 8PSK, pilots
4    16290   normal 16APSK        12   4140    short 16APSK
5    16686   normal 16APSK, p.    13   4212    short 16APSK, pilots
6    13050   normal 32APSK        14   3330    short 32APSK, dummy
7    13338   normal 32APSK, p.    15   3402    short 32APSK, pilots
===  ======  ===================  ===  ======  ===================

Odd k carry pilots. The number of pilot blocks J_k is 22, 14, 11, 8, 5, 3, 2
and 2 for k = 1, 3, 5, 7, 9, 11, 13 and 15.

For a pair of peaks of the same hypothesis with interval I (tu), the expected
interval of length k is E_k = L_k S step, where step is 2 in wide and 3 in
narrow mode. The tracker searches k = 0 to 15, one per cycle, and accepts the k
with the smallest error ``|I - E_k|`` (the lowest k on a tie) if that error is
at most ``E_k >> 4``. An interval of 2^20 tu or more never matches.

The tracker states are given below.

==========  ==================================================================
State       Behaviour
==========  ==================================================================
IDLE        no peak stored; a peak is stored, go to ARMED
ARMED       a peak of another hypothesis, or one that matches no length,
            replaces the stored peak; a match sends a confirm event and goes
            to LOCKED
LOCKED      a peak of the locked hypothesis whose interval from the last
            peak is within ``E_k >> 4`` of E_k sends a frame event and
            becomes the last peak; other peaks are ignored. When the time
            passes last + E_k + (E_k >> 4) with no such peak, last advances
            by E_k and one miss is counted; two misses in a row return to IDLE
==========  ==================================================================

A peak that arrives while the search runs is dropped. The tracker may be
re-encoded by synthesis.

The pilot flag of each stored peak comes from the PLS code that follows its
SOF, so that the tracker can tell a plain frame from the one with pilots when
both lengths fit the window. The PLS code (ETSI EN 302 307-1, section 5.5.2.4)
sends each bit y_i of the (32, 6) code twice, as y_i and y_i XOR b_7, where
b_7 is the pilot bit of TYPE, and the 64 symbols are scrambled with the
sequence given there (0x719D83C953422DFA, first bit first). PLHEADER symbol m
counts from 0 at the first SOF symbol, so pair i of the PLS code is symbols
26 + 2i and 27 + 2i. The differential product of symbol 27 + 2i with symbol
26 + 2i is therefore j (-1)^b_7 w_i at zero offset, where w_i is +1 when the
two scrambling bits of the pair are equal and -1 otherwise.

The flag unit starts a count at every peak event that reaches the tracker in
IDLE or ARMED, in that cycle, before the peak's search has ended. A later
peak event starts a new count and drops the running one, whose peak the new
one replaces in either state. From the peak it takes the hypothesis, its spacing S, its correlation (C_I, C_Q)
and t0 = T_peak - 10 step, the sample time of the peak. The peak falls on the
first sample of SOF symbol 25 in a noiseless stream, and at 1% off S a later
symbol drifts by a sample within a few tens of symbols, so the count reads
only the samples near the peak's phase and only the early pairs. Symbol m is
read at the sample times t0 + ((m - 25) S + u) step for u = -h to h, where h
= floor((S - 1) / 2), which is one sample at S = 2, three at S = 3 and 4, and
five at S = 5 and 6. For the pairs i = 2 to 11, each valid product of that
hypothesis from a sample of symbol 27 + 2i is added with the weight w_i as

  F_I += w_i P_Q,  F_Q += -w_i P_I

which is the correlator's rule for an odd symbol (section 4.3). The weights
for i = 2 to 11 are listed below, in order.

  ``+ - - - + - - + + +``

F_I and F_Q are 12-bit signed and start at zero. The count ends in the cycle
in which the product at stage c+2 has the sample time t0 + 25 S step, which
is after every product that it reads. The flag then takes one of three
values, judged on the larger component of C:

* if ``|C_I| >= |C_Q|``, pilots when F_I and C_I have opposite signs, plain
  when they have the same sign, and unknown when F_I or C_I is zero;
* otherwise the same rule on F_Q and C_Q.

When the count ends, the flag is kept as the stored peak's flag if the peak
that started it is then the tracker's stored peak, and discarded otherwise.
In ARMED, the search at the next peak skips every k whose pilot bit (k odd)
differs from the stored peak's flag, and tries every k when that flag is
unknown or not yet set. LOCKED keeps its k and does not read the flag. A
frame whose PLS samples are missing (``probe_valid`` low) therefore reads as
unknown, and its length comes from the interval alone as in the plain search.

A model run over every MODCOD with and without pilots in both frame sizes,
S = 2 to 6 in both modes, the pulse shaping of the test cases, no noise or
14 dB, carrier offsets up to 8/256 and any sampling phase gave no wrong flag
for a peak on its own SOF while the samples per symbol were within 0.5% of S
(85,468 frames), so the supported offset is 0.5% either side of S. At 0.75%
to 1.25% off S, 8 of 102,251 such flags were wrong. Counted at the search,
with every cause, about 0.4% of searches read a wrong flag at any offset,
zero included. Most of them follow a later peak of the same hypothesis inside
the PLHEADER (at symbols 64, 74 or 88 of some PLS codes), which replaces the
stored peak, so that its flag is the one read. This is not corrected in this
release.

The lane test ``period`` runs the cases ``period_short`` and ``period_long``,
short 16APSK without and with pilots about 1% off S = 2, which both lengths of
the pair fit. Every report must carry the k sent. The frames are listed below.

================  =====  ======  ================  =============  ==========
Case              Probe  k sent  Cycles per frame  Offset from S  k expected
================  =====  ======  ================  =============  ==========
``period_short``  0      12      8197              -1.0024%       12, 12
``period_short``  1      13      8340              -0.9972%       13, 13
``period_long``   0      12      8363              +1.0024%       12, 12
``period_long``   1      13      8508              +0.9972%       13, 13
================  =====  ======  ================  =============  ==========

4.6 Estimator
-------------

``bsd_pilot_est`` turns tracker events into reports. Its sequential
restoring divider gives

the symbol rate ``R = min(floor(L_k 2^17 / I), 65535)``, in units of
2.25 GHz / 2^17 (17.166 kBd).

The center offset is an angle in 1/256 turn per S samples, computed from a
vector (x, y) by the sequence below, with all values signed.

1. a = 0. If x < 0, then x = -x, y = -y and a = 2048.
2. For i = 0 to 7: if y > 0, then (x, y) = (x + (y >> i), y - (x >> i)) and
   a = a + T_i, else (x, y) = (x - (y >> i), y + (x >> i)) and a = a - T_i,
   with T = 512, 302, 160, 81, 41, 20, 10, 5.
3. The angle is ``((a + 8) >> 4)`` taken modulo 256 as a signed 8-bit value.

On a confirm event the estimator sends a first report (kind 0) with R from the
interval, and the angle of the peak's correlation (I, Q).

While locked it accumulates the products of the locked hypothesis over the
pilot blocks of the frame in progress. The sample of the SOF's last symbol was
at the pins at ``t0 = T_peak - 10 step``. Pilot block j (j < J_k) starts at
symbol s_j = 90 + 1440 (j + 1) + 36 j of the frame, and a valid product of a
sample at time t is added when

  t0 + floor((s_j - 25) I / L_k) + S step <= t < t0 + floor((s_j + 11) I / L_k)

for some j, where I and L_k are those of the event that started the frame.
Each window edge is exact, so the symbol period is never rounded. The first
window opens more than 1,500 symbols after the peak, and later ones 1,476
symbols apart, which leaves the estimator time to compute each edge in turn.
A product at stage c+2 belongs to the sample time ``lane time - 2 step``. The
accumulators are 16-bit signed.

The estimator assumes the PLFRAME scrambling of ETSI EN 302 307-1, section
5.5.4, with the default code n = 0: every symbol after the PLHEADER, the
pilots included, is sent times j^R(i), where i counts from 0 at the first
symbol after the PLHEADER, so symbol m (0 to 35) of pilot block j has
i = 1476 j + 1440 + m. The product of two pilot samples one symbol apart
then carries j^(R(i) - R(i-1)). Before it is added, each product is turned
back by j^-(R(i) - R(i-1)), where i is the symbol of its newer sample:
the product's time t lies in symbol m of block j when
``t0 + floor((s_j - 25 + m) I / L_k) <= t`` and m is the largest such
value, 0 to 35. A product (P_I, P_Q) turned back by one quarter turn is
(P_Q, -P_I), by two (-P_I, -P_Q) and by three (-P_Q, P_I). Another
scrambling code is not supported.

On a frame event the estimator sends a refined report (kind 1). Its rate is
``(R_prev + R_new + 1) >> 1``, where R_prev is the rate of the previous report
and R_new is computed from the new interval. Its angle comes from the pilot
accumulators when k is odd and at least one product was added, and from the
peak's correlation otherwise. The accumulators and the pilot positions then
restart from the new peak.

A restart lets a report whose event the estimator has already accepted
finish, with the fields captured at its peak, so no report is lost at a rate
switch or a retarget. A probe's tracker and pilot windows return to idle,
and its flag unit and its correlators restart, when ``cfg_enable``,
``cfg_record``, ``cfg_center``, ``cfg_spacing`` or ``cfg_rate_mode`` of that
probe changes. The restart also drops a peak that has not yet reached the
tracker.

The lane registers its ``cfg_*`` pins, and the restart follows one cycle
after a register has taken a change. The mode, record and center of a report
are those that the registers held at its peak: they are captured with each
peak that reaches the tracker, and not with a peak in the cycle of a change
or of its restart, which the restart drops. A report finished after a
change therefore carries the values of its peak.

Edges placed from a symbol period truncated to 1/256 tu would fall up to 127
tu early at the last block of a normal frame, which at S = 2 in wide mode is
63 of the block's 72 samples, and a period carried to 2^-16 tu still leaves an
edge one tu early, which moves it by one sample. The case ``normal_pilots``
(normal QPSK with pilots, I = 133,258 tu, 1024.99/256 tu a symbol) has samples
only around the SOFs and the last pilot block, so its refined angle depends
on that block's window alone.


4.7 Packer and link
-------------------

``bsd_packer`` takes the reports of both estimators, round-robin when both
arrive in one cycle, into a FIFO of four entries. When the FIFO is full, a new
report is dropped and the next report that enters carries the ``lost`` flag.
The head of the FIFO drives ``rpt_valid`` and ``rpt_data`` from flip-flops. A
report moves in a cycle where ``rpt_valid`` and ``rpt_ready`` are both high at
the lane's pins, and the pop uses ``rpt_ready`` straight from the pin.

4.8 Report format
-----------------

The fields of ``rpt_data[110:0]`` are given below.

=========  ========  =======================================================
Bits       Field     Meaning
=========  ========  =======================================================
[0]        probe      probe within the lane
[1]        mode      ``cfg_rate_mode`` at the peak (0 wide, 1 narrow)
[2]        kind      0 first report, 1 refined report
[3]        lost      an earlier report of this lane was dropped
[7:4]      length    k, index of the legal length
[10:8]     spacing   S of the locked hypothesis
[18:11]    angle     center offset, signed, 1/256 turn per S samples
[34:19]    rate      symbol rate, units of 2.25 GHz / 2^17
[54:35]    interval  I, tu, from the tracker's last peak (advanced by E_k
                     at each miss, section 4.5) to this peak
[86:55]    time      T_peak, tu
[94:87]    record    ``cfg_record`` of the probe at the peak
[110:95]   center    ``cfg_center`` of the probe at the peak
=========  ========  =======================================================


5 Top
=====

5.1 Merge
---------

``bsd_merge`` holds a one-entry buffer per link. ``rpt_ready[k]`` comes from a
flip-flop that is high when the buffer will be empty in the next cycle and the
links are open. Each cycle one full buffer is passed on, in round-robin order
starting after the last lane served. Sixteen reports that arrive together are
therefore passed on within 17 cycles.

5.2 Slot sizing
---------------

``bsd_slot`` turns a report into a record and a due time in three cycles. The
center is ``center + angle K[mode][S]`` (16-bit, modulo 2^16, in units of
2.25 GHz / 2^16), with the constants below.

======  ====  ====  ====  ====  ====
Mode    S=2   S=3   S=4   S=5   S=6
======  ====  ====  ====  ====  ====
wide    64    43    32    26    21
narrow  43    28    21    17    14
======  ====  ====  ====  ====  ====

The slot width is ``(R M[a]) >> 9``, where a is the roll-off code of the RF
input and M = 269, 282, 294, 307, 320, 346 for roll-off 0.05, 0.10, 0.15, 0.20,
0.25 and 0.35 (codes 6 and 7 read as 0.35). The due time is

  due = T_peak + I - (11 + 25 S) step - lead

where lead is ``RETUNE_LEAD``. It is the next start of frame less the lead.

5.3 Record format
-----------------

Each record is 64 bits and is also the retune command. The fields are listed
below. A record with ``valid`` low is never sent.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
[15:0]     rate      symbol rate
[16]       refined   kind of the report that wrote it
[17]       mode      rate mode of the measurement
[21:18]    length    k
[22]       reserved  0
[38:23]    width     slot width, units of 2.25 GHz / 2^16
[54:39]    center    absolute center, units of 2.25 GHz / 2^16
[62:55]    record    record number
[63]       valid     1 for a written record
=========  ========  ==================================================

5.4 Tables
----------

``bsd_table`` serves one RF input with two ``bsd_sram`` macros (A and B). The
selection bit says which one is active, and reset makes A active. The requests
and their order are specified in the interface description. In short, reports
write the shadow table, the scheduler reads the active table, APB reads both
tables and writes only the shadow table, and a commit swaps the two at a record
boundary and then copies the new active table into the new shadow, one record
a cycle, skipping every record written since the swap.

5.5 Retune scheduler
--------------------

``bsd_retune`` holds one queue entry per probe (16), each with a due time, an
RF input and a record number. A report overwrites its probe's entry. A pointer
visits one entry a cycle; an entry whose due time is reached is removed and its
record is read from the active table. The returned record passes one register
before a three-place output queue, whose head drives ``rt_cmd``, and
``rt_valid`` comes from a flip-flop gated only by ``rst_n``. A command
therefore reaches the port four cycles after its entry is removed, and
``rt_valid`` and ``rt_cmd`` hold until ``rt_ready``. An entry is read only when
the queue still has a place for it with every read in flight counted, and not
while a rate switch holds the links closed. Each entry is visited every 16
cycles.

The peak-to-queue budget is given below in cycles of the sample clock, for the
worst case of 16 reports at once.

==========================================  ======
Step                                        Cycles
==========================================  ======
tracker search                              19
estimator (two divisions, angle)            58
packer and link                             3
merge of 16 reports                         17
slot sizing, queue write                    4
scheduler drain of 16 due entries           48
Total                                       149
==========================================  ======

The shortest frame, short 32APSK at 2 samples per symbol, lasts 6660 cycles,
and the default lead is 256 tu (128 ``clk_wide`` cycles), so a command is sent
before the next start of frame with margin.

5.6 APB and configuration
-------------------------

``bsd_apb`` holds the registers in the pclk domain. Configuration reaches the
sample domain when software writes ``CFG_UPDATE``: a four-phase handshake sends
a request, synchronized into the sample clock by two flip-flops, and the sample
side copies all staged fields in one cycle and answers. The staged fields and
the request are held until the answer arrives, also through ``presetn``. If the
pclk-domain copy of ``rst_n`` shows the sample domain in reset, the request is
abandoned. Table accesses and commits cross the same way, with the APB
transfer held by ``pready`` until the answer arrives. An answer, or an
abandon, completes only the transfer that issued the request: when
``presetn`` has cut that transfer, the request is still held until the
sample domain answers, and a later TBL_CMD or COMMIT waits until that access
has ended and the window has been cleared, and then makes its own. A
crossing that meets a rate switch waits while the sample clock is stopped
and then completes as usual.

``bsd_cfg`` holds the sample-domain copy of the configuration and drives the
``cfg_*`` ports of the lanes, which are static between updates except
``cfg_rate_mode``, which follows ``rate_mode`` one cycle later at every rate
switch.

5.7 Rate controller
-------------------

``bsd_rate_ctrl`` holds ``clk_sel``, ``rate_mode``, the link-open flag and
the hold of ``rt_valid``, and runs the sequence of section 2.5.


6 Scan
======

Each lane has two scan chains and the top two of its own. Top chains 0 to 15
pass through the lanes (chains 2k and 2k+1 through lane k), and chains 16 and
17 hold the top's own flip-flops. Scan ports are declared in the RTL with
outputs tied low until insertion. Mux sequencers and synchronizer first stages
stay off the chains.

A flip-flop whose D input is a copy of another chain flip-flop's output, on
the same clock net, is a follower: it shifts that flip-flop's value at every
edge in shift as in function, so it is kept as a plain flip-flop and the
chain runs through its D input. Only the first flip-flop of such a run has a
scan mux, and each flip-flop passes the chain to one follower at most. The
correlator histories are the main case (144 of each 145 entries), so the
chains keep every flip-flop of the design while a lane carries about 3,600
fewer scan muxes (lane-r10). In capture, a follower takes the value of the
flip-flop before it, as in function. The chains are stitched by placement,
with the next hop starting at the last follower of a run.


7 Reference model
=================

The reference model ``model/bsd_model.py`` runs every lane and the top cycle
by cycle, with at most one sample per probe in each cycle. It gives the
reports of each lane in link order, the reports in merge order, the table
writes and the retune commands with their due times. The generator
``tests/cases/gen_cases.py`` runs it on synthetic DVB-S2 probe streams and
writes the test cases.

7.1 Decisions
-------------

Where the sections above leave a choice open, the model decides as listed
below. The RTL must decide the same way, except for the two delays of the
tracker and the estimator, which only set the order of reports of different
probes.

=======================  ======================================================
Point                    Decision
=======================  ======================================================
Time of a cycle          ``time_now(c)`` is the value at the lane's pin in
                         cycle c, which ends with edge c. A sample captured at
                         edge c has the sample time ``time_now(c)``, and its
                         peak carries ``T_peak = time_now(c + 10)``.
Fill count               The 160th valid product after a restart is the first
                         that updates the noise floor, and the 512th is the
                         first that can hit.
Peak hold-off            After a peak at sample c, samples c+1 to c+32 are not
                         declared. They still serve as neighbours.
Tracker events           Confirm and frame events leave the tracker 19 cycles
                         after the peak event, and reports reach the packer 58
                         cycles later, 77 cycles in all.
Flag count               A count starts in the cycle in which a peak event
                         reaches the tracker in IDLE or ARMED, also for a
                         peak that then confirms. A count started in LOCKED,
                         if any, is never read. Peaks of one probe are at
                         least 33 cycles apart, so none reaches the tracker
                         while a search runs.
Flag read                A search reads the stored peak's flag in the cycle in
                         which the next peak reaches the tracker. The count
                         has ended when T_peak - 2 step of the next peak is
                         at least t0 + 25 S step of the stored peak, and the
                         flag reads as unknown otherwise. No legal length is
                         that short, so this changes no report.
Miss                     Counted in the first cycle in which the lane time is
                         later than last + E_k + (E_k >> 4). The pilot windows
                         stay on the last peak that gave an event.
Refined rate             R_prev is the rate field of the probe's previous
                         report.
Angle                    x and y are 18-bit signed, enough for a 16-bit
                         accumulator through all eight steps. The pilot
                         accumulators wrap modulo 2^16.
Packer                   The probes take turns to go first in the cycles in
                         which both report, starting with probe 0 after reset.
                         A report is dropped when the FIFO would hold more
                         than four entries after that cycle's pop.
Merge                    Lane 0 has the first turn after reset.
Table and queue write    Four cycles after the report leaves the merge.
Scheduler                The pointer holds while a table read is in flight or
                         the output register is full, so entries that are due
                         together are sent in pointer order.
Order in one cycle       The scheduler reads the active table before the
                         report write of that cycle, and a swap follows both.
=======================  ======================================================

7.2 Test cases
--------------

Each generated PLHEADER holds the SOF and the PLS code of its frame, both
sent with the pi/2-BPSK mapping of section 4.3. The PLS code is built as ETSI
EN 302 307-1 (section 5.5.2.4) gives it, from the MODCOD in b_1 to b_5 (most
significant bit first), the frame size bit b_6 (1 for short frames) and the
pilot bit b_7 (1 for frames with pilots). Apart from ``period_short`` and
``period_long``, every frame carries the MODCOD of code rate 3/4 in its
constellation, as listed below. Frames of k = 14 are short 32APSK, and no
case sends a dummy frame (MODCOD 0).

=============  ======  =========
Constellation  MODCOD  Code rate
=============  ======  =========
QPSK           7       3/4
8PSK           14      3/4
16APSK         19      3/4
32APSK         24      3/4
=============  ======  =========

In ``period_short`` and ``period_long``, probe 0 sends MODCOD 18 (16APSK 2/3)
and probe 1 sends MODCOD 20 (16APSK 5/6). A count over every sample of pairs 2
to 15 read the pilot bit of these two codes wrongly in 46 of 91 model frames
1% short of S = 2 at 14 dB, against 2 of 55 for MODCOD 19, so the cases use
them.

The generator draws 64 random bits for every header and discards them, so
that every other draw of a case keeps its place in the random stream.

The cases with frames use T = 15, the default. At T = 12 the model finds a
false peak about once in 400 cycles of QPSK data at 2 samples per symbol, and a
false peak between two SOFs keeps the tracker from confirming. The generator
redraws the data of a probe until it follows its frames, so the false-peak
rate is measured on noise alone in the case ``noise_default``.

The cases are listed below.

===================  =======  =======  ========  ==========================================
Case                 Cycles   Reports  Commands  Content
===================  =======  =======  ========  ==========================================
``sof_basic``        51,900   5        3         lane 0, short QPSK with pilots at S = 3
                                                 and 2, time_now wraps
``mixed_hyp``        23,900   4        2         lane 0, narrow mode, short 8PSK at S = 4
                                                 and short 32APSK with pilots at S = 2,
                                                 gaps in valid
``all_lanes``        36,000   49       33        16 probes, short frames at S = 2 and 3
``dr2_burst``        15,400   32       16        16 probes, short 32APSK with pilots at
                                                 S = 2, all confirm in one cycle
``noise_only``       8,000    0        0         noise on 16 probes, T = 12
``wide_spacing``     19,000   2        0         lane 0, spacings 5 and 6, short 32APSK
                                                 without and with pilots, both at S = 5,
                                                 time_now crosses 2^31
``narrow_spacing``   41,600   4        2         lane 0, narrow mode, spacings 6 and 5,
                                                 short 32APSK at S = 6 and with pilots
                                                 at S = 5
``frame_miss``       56,400   5        3         lane 0, spacings 2 and 6, probe 0 with
                                                 missing SOFs at S = 2, short 32APSK at
                                                 S = 6 on probe 1
``weak_sof``         9,800    16       0         16 probes, short 32APSK at S = 2, every
                                                 SOF just above T = 11 and no report at
                                                 T = 15, samples only around each SOF
``narrow_pilots``    16,700   32       16        16 probes, narrow mode, short 32APSK with
                                                 pilots at S = 2, samples only around
                                                 each SOF and pilot block, refined angles
                                                 that change when every pilot window
                                                 ends one to three samples early
``sof_standard``     22,400   4        2         lane 0, noiseless SOFs at zero offset,
                                                 each symbol held for S samples, S = 2
                                                 on hypothesis 0 and 3 on hypothesis 1
``period_short``     19,000   4        2         lane 0, short 16APSK without and with
                                                 pilots, 1% short of S = 2
``period_long``      19,000   4        2         lane 0, short 16APSK without and with
                                                 pilots, 1% long of S = 2
``normal_pilots``    135,000  2        1         lane 0, normal QPSK with pilots at
                                                 S = 2, samples only around each SOF and
                                                 the last pilot block
``noise_default``    65,536   4        4         Gaussian noise of sigma = 40 per
                                                 component on 16 probes, T = 15
``locked_miss``      39,900   48       48        16 probes, short 32APSK with pilots at
                                                 S = 2, the SOFs of frames 2 and 4
                                                 missing, samples only around each SOF
                                                 and pilot block
``pls_missing``      27,400   5        3         lane 0, short 32APSK with pilots at
                                                 S = 2 and short 16APSK with pilots at
                                                 S = 3, every PLS code missing
``flag_lanes``       22,000   32       16        16 probes, on each lane one probe with
                                                 short 16APSK with pilots 1% short of
                                                 S = 2 and one with short 32APSK with
                                                 pilots at S = 2 and every PLS code
                                                 missing, samples only around each SOF
                                                 and pilot block
``pilot_scrambled``  52,000   7        5         lane 0, noiseless short frames with
                                                 pilots at zero offset, each symbol held
                                                 for 2 samples, spacing 2 on both
                                                 hypotheses
``foreign_peak``     36,000   7        5         lane 0, noiseless frames at S = 2 on
                                                 probe 0 with a lone SOF at S = 3
                                                 between two of them, S = 3 on probe 1
``six_second``       23,000   2        0         lane 0, spacings 5 and 6, S = 5 on probe
                                                 0 and S = 6 on probe 1, offsets of 30
                                                 and -30
``change_at_peak``   19,000   2        1         lane 0, noiseless frames at S = 2 on
                                                 probe 0, a lone SOF in place of the
                                                 second frame's PLS code that peaks 60
                                                 cycles after its SOF (mark 0)
===================  =======  =======  ========  ==========================================

Every case scrambles each frame after its PLHEADER with the sequence of
EN 302 307-1, section 5.5.4, code 0, as the standard sends it.

The lane testbench runs the cases in the runs listed below. Its bench list is
limited to twelve runs, so ``frame_miss`` runs inside ``mixed_hyp``,
``pls_missing`` inside ``period``, and ``dr2_burst`` is replayed in full by
``reset``.

==================  ======================================================
Lane run            Cases
==================  ======================================================
``workload``        ``all_lanes``
``sof_basic``       ``sof_basic``, ``wide_spacing``, ``sof_standard``,
                    ``pilot_scrambled``
``mixed_hyp``       ``mixed_hyp``, ``narrow_spacing``, ``frame_miss``,
                    ``foreign_peak``, ``six_second``
``period``          ``period_short``, ``period_long``, ``pls_missing``
``noise_only``      ``noise_only``, ``noise_default``
``normal_pilots``   ``normal_pilots``
``backpressure``    ``all_lanes``, with reports held behind a low ready
``overflow``        ``all_lanes``, with one report dropped
``reset``           ``dr2_burst``, cut by ``rst_n`` and then replayed;
                    ``change_at_peak`` with probe 0's center changed at
                    the lone peak and up to two cycles either side
``reset_random``    ``dr2_burst``, after random states and resets
``restart``         ``sof_basic`` with a new record and center for probe 1,
                    then ``sof_standard`` switched to narrow at 24 delays
                    after a peak
==================  ======================================================

The top testbench runs ``locked_miss`` and ``flag_lanes`` after
``narrow_pilots`` in its run ``narrow_pilots``, because its bench list is full
as well. In ``flag_lanes`` the generator keeps only frames whose length needs
the flag: on the first kind of probe an unknown flag would give k = 12, and on
the second a plain flag would give k = 14, so every lane's flag unit decides
a report at the top's ports.

In ``weak_sof``, ``narrow_pilots`` and ``locked_miss`` a probe delivers
samples from the start up to its first SOF, and after that only from 160
cycles before each SOF and pilot block to 40 cycles after its end.
``normal_pilots`` is gated the same way around each SOF and the last pilot
block of each frame.

At S = 2 the 40 cycles after a SOF hold PLHEADER symbols up to 45, so the flag
unit reads pairs 2 to 9 of a gated frame and finds pairs 10 and 11 missing.
Every confirming search in ``narrow_pilots``, ``normal_pilots`` and
``locked_miss`` reads the flag as pilots from those pairs, and 15 probes of
``weak_sof`` read it as plain. On probe 5 of ``weak_sof`` the stored peak
lies 36 cycles after the peak time of the first SOF, where the gated window
ends, and none of its PLS samples is valid. That search reads the flag as
unknown and takes the length from the interval alone, so the case covers a
frame whose PLS code is missing.

The frames of ``weak_sof`` are plain, so an unknown flag and a plain one give
the same length there. In ``pls_missing`` the frames carry pilots, and
``probe_valid`` is low over the PLS code of every frame (symbols 26 to 89),
whose idle lines carry random values. Probe 0 sends k = 15 at S = 2 and probe
1 sends k = 13 at S = 3. The plain length of each pair fits as well, because
E_14 lies 288 tu below the interval of probe 0, within its tolerance of 832
tu, and E_12 lies 432 tu below that of probe 1, within 1,552 tu. Both
confirming searches read F = (0, 0), with C = (26, 0) and (29, 3), so the
flag is unknown and all five reports carry the k sent. A flag read as plain
would give k = 14 and 12. The lane testbench checks the length of every
report against the one sent, as in ``period``.

In ``sof_standard`` the flag sums are exact. The confirming search of probe 0
(S = 2, no pilots) reads F = (10, 0), one sample of each pair, and that of
probe 1 (S = 3, with pilots) reads F = (-20, 0). In this held stream the first
of the three samples read of each symbol still holds the symbol before it,
and those ten products cancel.

In ``period_short`` and ``period_long`` the model reports the k sent in all
eight reports. The search that confirms each probe reads the flag of the
stored peak given below. The margin is smallest on probe 1 of
``period_short``, where F_I is -6.

================  =====  ======  ======  ========  =========  ======
Case              Probe  k sent  MODCOD  C         F          Flag
================  =====  ======  ======  ========  =========  ======
``period_short``  0      12      18      (26, -1)  (9, 1)     plain
``period_short``  1      13      20      (26, 0)   (-6, 3)    pilots
``period_long``   0      12      18      (28, 1)   (7, -1)    plain
``period_long``   1      13      20      (24, 4)   (-7, -1)   pilots
================  =====  ======  ======  ========  =========  ======

In ``normal_pilots`` the refined report places the last pilot window at
130,134 to 130,275 tu after t0, and its angle is -2. The data is drawn so
that this angle changes when every window moves by one sample, to -3 when
earlier and to -1 when later.

In ``noise_default`` the 16 probes carry complex Gaussian noise of sigma = 40
per component for 65,536 cycles, which gives 1,040,400 probe cycles after the
first 511 products. At the default T = 15 the model finds 410 false peaks in
them, or 394 per million probe cycles (95% Poisson interval 357 to 434).
Four pairs of false peaks fell a legal length apart and confirmed, which gave
4 reports and 4 retune commands (3.8 per million probe cycles, interval 1.0
to 9.8). Peaks are not visible at the lane's ports, so the peak count is the
model's. The lane testbench matches the RTL's reports to the model's, which
covers the one report of lane 0.

The false-peak rate depends strongly on the noise level because of the 4-bit
cut. Single-probe runs of the model over one million cycles, made by hand and
not kept as cases, gave 1,773 false peaks per million at sigma = 30, 132 at
sigma = 68 and 2 at sigma = 20. Noise alone therefore produces false reports,
and with them retune commands.

In ``wide_spacing`` both probes lock on hypothesis 0, and in
``narrow_spacing`` and ``frame_miss`` probe 0 locks on hypothesis 0 and probe
1 on hypothesis 1, so with the first five cases every hypothesis of both probes
reports, and every spacing from 2 to 6 is used. In ``frame_miss`` probe 0
carries short 32APSK with pilots and has no valid sample in its first 580
cycles, so its first SOF comes before the 512th product and is not seen. The
SOF of frame 3 is missing while the tracker is locked, which costs one miss
and no report, and the SOFs of frames 5 and 6 are missing, which return the
tracker to IDLE. Frame 7 is 207 symbols long, so the reacquisition measures
828 tu above E_15, just inside the tolerance of 850 tu.

At S = 5 and 6 the correlation can reach a second, higher maximum within the
hold-off after a peak. The lane testbench checks the peak latency against the
first maximum before each time stamp, so the generator redraws such data in
the last three cases.

In ``locked_miss`` every probe carries short 32APSK with pilots (k = 15, the
last length that a frame check tries) at S = 2, and the SOFs of frames 2 and
4 are missing. Each costs one miss while locked. The frame event of frame 3
clears the count, so the tracker stays locked and sends frame events for
frames 3 and 5, and every report must leave as a retune command. The lead of
11,520 tu makes each command due about 900 cycles after its report, and the
first SOFs lie 240 cycles apart, so that a commit fits between the table
writes of two probes.

Each case has the files below. Every file starts with a comment line.

=====================  ========================================================
File                   Contents
=====================  ========================================================
``.cfg``               one hex value per line: rate mode, spacing word, T,
                       enables, 16 records, 16 centers, roll-off word, lead,
                       ``time_now`` start, cycles, reports of all lanes,
                       retune commands
``.in.hex``            one line per cycle, probe p in bits [17p+16:17p] as
                       {valid, i, q}, where a gated case may leave idle
                       lines out behind ``@`` line addresses
``.rpt.hex``           reports of lane 0 in link order
``.top_rpt.hex``       reports of all lanes in merge order, lane in [113:111]
``.cmd.hex``           retune commands in the order sent
``.due.hex``           due time of each command
``.commit.hex``        cycles at which a commit of all four inputs is started
``.ideal.hex``         one value per lane-0 report, the length sent in [11:8]
                       and the angle from pilot windows placed from I and L_k
                       in [7:0] (``period_short``, ``period_long``,
                       ``normal_pilots`` and ``pls_missing`` only)
=====================  ========================================================

The expected results hold for any swap that lands within 128 cycles after a
cycle of the commit file, because no table access falls in that window. The
lane's ``time_now`` is ``start + step c`` in cycle c. A top testbench whose
counter cannot be preset adds the difference to every time field and due
time. The model starts the scheduler pointer at entry 0 in cycle 0, so
commands that become due within the same 16 cycles come out in a rotation
that a testbench without that alignment must accept. Reports of different
probes are at least 96 cycles apart or in the same cycle, and no due time
lies within 96 cycles of the end of a case.
