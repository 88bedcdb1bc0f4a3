.. ============================================================================
.. design_review.rst  Findings against the plan and their coverage
.. ============================================================================

==================================
Band-Scan Detector: Design Review
==================================

1 Scope
=======

Each plan of this block was reviewed by reviewers who had only the
requirements and that plan, and who worked concrete cases through it. Each row
gives the failing case that was shown, its severity, the fix that the
specification now carries or the reason for none, and the test or run that
covers it. A finding is closed only when that test or run has passed at the
commit named in the README (the benches were run there with ``signoff run
--only design,bench``), and is open until then.

2 Findings on the architecture plan
===================================

The findings DR1 to DR9 were raised against the first architecture plan and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - Lane registered ``rpt_ready``: a report popped as ready fell for a rate switch was lost, and one held by ready was taken twice
     - high
     - plain valid/ready at the lane's pins, ready from a top flop, pop from the pin (interface 3)
     - top bench ``links``; lane bench ``backpressure``
     - closed
   * - DR2
     - A command due at T1 + L was a whole frame late when the report came at T2
     - high
     - reports carry the latest peak time; due at that time plus the interval less the lead; budget in plan 5.5
     - top bench ``dr2`` (case ``dr2_burst``)
     - closed
   * - DR3
     - Commit by swap made the second commit activate a table holding only the later writes
     - high
     - copy after each swap with a written-since-swap mask; a commit waits for the copy (interface 5.1)
     - top bench ``tables``
     - closed
   * - DR4
     - ``rst_n`` stopped every sample clock, so synchronous resets never acted and the four-state run stayed unknown
     - high
     - clocks run through reset; reset requests wide through break-before-make; narrow enable cleared directly (plan 2.2, 2.6)
     - four-state Icarus run; top bench ``resets``; clock mux pulse-width run
     - closed: top-r8 (bench ``resets``, ``make reset-xsim`` on both netlists and RTLs, sign-off pulse widths)
   * - DR5
     - Stopping the unselected clock at the lanes' clock pins left the sequencers unclocked
     - high
     - stop at each gate output inside the mux; lane views with both clocks live (plan 2.3)
     - sign-off ``constrained`` and ``crossings`` at both levels
     - closed: top-r8 sign-off ``constrained`` and ``crossings``; lane-r8 sign-off
   * - DR6
     - A lane clock restarting one edge apart from the top's made its timestamps drift
     - high
     - time in 444.4 ps units owned by the top and registered at each lane pin (plan 2.4)
     - top bench ``rate_switch``; full-netlist switch run
     - closed: top bench ``rate_switch``; ``make rate-switch-gl`` on top-r8 with lane-r8
   * - DR7
     - The correlator history did not fit 26,000 cells or the outline
     - high
     - spacing 2 to 6, products cut to 3+3 bits, 145 entries (plan 4.3)
     - trial synthesis cell counts in the run records
     - closed: planned sizes from the trial synthesis (specification 1), lane-r8 in the frozen outline
   * - DR8
     - The top's M8 could not reach the lanes' M6 power pins
     - high
     - vertical M7 straps over every lane (plan 3.4)
     - top grid: cuts on each lane's supply pins, ``check_power_grid``
     - closed: top-r8 sign-off ``grid``
   * - DR9
     - A ``rate_sel`` edge during a switch took 17.3 cycles
     - medium
     - re-drive ``clk_sel`` without reopening; ``rate_mode`` changes only when both agree (plan 2.5)
     - top bench ``rate_switch`` (overtaken requests)
     - closed

3 Findings of the second review
===============================

The cases SR1 to SR4 were found in a second review of the plan and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SR1
     - A command raised just after ``clk_sel`` changed was taken on every edge by a channelizer still on the old clock, or popped unseen when the channelizer's clock stopped first
     - high
     - ``rt_valid`` held low from before ``clk_sel`` changes until ``rate_mode`` updates; the channelizer holds ``rt_ready`` low over its own change (interface 3)
     - top bench ``rate_switch`` with the channelizer model on its own raw clock
     - closed
   * - SR2
     - After ``rst_n`` the scheduler read a half-written shadow that had become active, or random words after power-up
     - high
     - every ``rst_n`` writes invalid records to both tables; invalid records are never sent (plan 2.6)
     - top bench ``tables`` (initialization after reset)
     - closed
   * - SR3
     - APB writes to the active table bypassed commit and were reverted by a later copy
     - high
     - the active table is read-only from APB and such a write gets PSLVERR (interface 4)
     - top bench ``apb``
     - closed
   * - SR4
     - A report did not say which transponder it measured, so a moved probe's old report overwrote the new record
     - high
     - record number and center per probe in the configuration, captured at the peak and carried in the report; a change restarts the probe
     - lane bench ``retarget``
     - closed

4 Findings on the specification
===============================

The findings RV1 to RV11 were raised against the specification once it had replaced the first plan, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RV1
     - The retune outputs miss setup in wide mode if the top's registers sit 450 to 550 ps after the corner pins, as the first clock budget allowed
     - high
     - insertion budget derived from the retune port: at most 340 ps at the retune registers and 440 ps elsewhere (plan 3.3)
     - clock tree run of the top; sign-off ``slack`` in ``wide``
     - closed: top-r8 sign-off, retune outputs +380.8 ps in ``wide`` at SS
   * - RV2
     - A rate switch restarted the estimators and discarded a report already being formed (about 3.7 losses in the 20-switch run)
     - high
     - a restart lets an accepted event finish its report (plan 4.6)
     - top bench ``rate_switch``; full-netlist switch run
     - closed
   * - RV3
     - The pi/2-BPSK text could be read with the other symbol parity, which turns every angle by half a turn
     - medium
     - mapping stated with the symbol index from 0 and the expected sign of C (plan 4.3)
     - lane bench ``sof_basic`` (case ``sof_standard``): C = (25, 0) at all four peaks and angle 0 in all four reports, in the model and the RTL
     - closed
   * - RV4
     - Pilot and plain frame lengths 1.7 to 2.4% apart both fit the 6.25% window when the samples per symbol are off S by more than about 1%
     - medium
     - the pilot bit of the PLS code is decoded after each peak, and the search skips the lengths of the other parity (plan 4.5, findings RD1 to RD7)
     - lane bench ``period`` (cases ``period_short`` and ``period_long``, MODCODs 18 and 20, about 1% off S): every report must carry the k sent
     - closed: lane-r9 sign-off, bench ``test=period`` passes with every report at the k sent
   * - RV5
     - P truncated to 1/256 tu puts the last pilot window of a normal frame up to 127 tu early
     - medium
     - every window edge is placed exactly from I and L_k (plan 4.6)
     - lane bench ``normal_pilots``: the refined angle must equal that of windows placed from I and L_k within 1
     - closed: lane-r9 sign-off, bench ``test=normal_pilots`` passes (refined angle -2, equal to that of windows placed from I and L_k)
   * - RV6
     - ``rt_valid`` gated with the raw ``rst_n`` can change inside the channelizer's window
     - medium
     - none: the plan requires the ports to fall at assertion; the channelizer is reset by the same ``rst_n`` (interface 3), and the path is bounded by a maximum delay
     - sign-off ``constrained``
     - closed: top-r8 sign-off ``constrained``
   * - RV7
     - A history clock gate enabled only by a valid bit stops tclk to the history during shift
     - medium
     - already handled: each gate's test enable is ``scan_en``
     - scan shift simulation through every chain
     - closed: ``make scan-shift-top`` on top-r8 (55,907 flops, 18 chains)
   * - RV8
     - The rate switch counts leave no margin to 16 cycles for an overtaken request
     - medium
     - no change yet: measured first
     - top bench ``rate_switch`` (``switch_slow_cycles``)
     - closed
   * - RV9
     - A table write waiting through a copy across ``presetn``, and a report that meets the removal of its probe's entry, had no stated outcome
     - low
     - held registers clear only once the access ends; writes to the window wait on ``pready``; a report in the removal cycle replaces the due entry, so only its own command is sent (interface 4, 5.3)
     - top bench ``rv9`` (``copy_presetn``: the first window write after ``presetn`` waited 24 pclk cycles and completed; ``removal``: every new command sent once, 4 of 16 old commands sent)
     - closed
   * - RV10
     - The scheduler row of the peak-to-queue budget was 19 cycles where 16 due entries drain in up to 48
     - low
     - budget corrected to 149 cycles (plan 5.5)
     - top bench ``dr2``
     - closed
   * - RV11
     - ``time_now`` loses the clock gap and uses the old step at every rate switch (about 200 tu over 20 switches)
     - low
     - step taken from the top mux's ``clk_ack``; the residual loss is stated as 4 to 7 tu per switch to ``clk_narrow`` and 1 to 3 tu per switch to ``clk_wide`` (plan 2.4)
     - ``make rate-switch-gl`` on the netlists of lane-r9 and top-r8 (20 switches): 4.13 to 6.45 tu at the switches to ``clk_narrow`` and 1.52 to 2.81 tu at those to ``clk_wide``, both bounds hold; the run's bound check failed on a copy of the RTL whose clock mux hands over one ``clk_narrow`` cycle later (7.21 to 8.40 tu at the switches to ``clk_narrow``)
     - closed

5 Findings on the clock-tree Vt change
======================================

The change of plan section 3.3 (SLVT clock cells in both levels, and the
lane's tree rooted at the mux output and the gated probe clocks) was
reviewed against the requirements and the changed plan, and the findings
VT1 to VT4 are listed below. The reviewer found no fault in hold at the mux
gates, pulse width, the clock-gating checks, the clk_sel synchronizers, scan
shift on tclk or the SLVT share.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - VT1
     - The plan's budget puts the retune registers at most 340 ps and every register at most 440 ps after the corner pins, but the trunks alone take about 286 to 336 ps and the lane tree about 244 ps more, so the block's skew and the retune port cannot both meet the plan
     - high
     - none yet: the budget of plan 3.3 is to be restated from the measured arrivals (top-r5 registers 538 to 591 ps at global route)
     - project clock report (insertion and skew); sign-off ``slack`` on ``rt_cmd`` in ``wide``
     - closed: ``make clock-report`` on top-r8 (540.9 ps wide, 542.1 ps narrow, block skew 79.1 and 81.4 ps at SS) and retune outputs +375.8 ps or more in ``wide``
   * - VT2
     - ``clk_ack`` is clocked behind the lane tree (about 244 ps) from ``narrow_en``, which is clocked on the raw ``clk_narrow`` at the pin, so in narrow mode the path needs about 250 ps of hold delay, and without it ``clk_ack`` would change on the last old edge
     - medium
     - hold repair on that path; the flop is not moved
     - lane sign-off ``slack`` (hold, narrow, both corners); full-netlist rate switch (zero delay, so it does not see the edge on which ``clk_ack`` changes)
     - closed: lane-r8 sign-off hold in ``narrow``; ``make rate-switch-gl`` on top-r8
   * - VT3
     - With the lanes' registers later than the top's, top-to-lane paths (``time_now``, ``cfg_*``, ``rpt_ready``, scan chains 0 to 15) and the probe inputs need more hold delay at the slow corner than at the fast one
     - medium
     - hold repair at the top, with probe buffers in the strip at the lane pins
     - top sign-off ``slack`` (hold, every mode and corner); flat timing
     - closed: top-r8 after ``make top-vt-eco``, hold in every mode and corner and ``make flat-sta`` 66 of 66
   * - VT4
     - Plan 4.3 gave each probe one clock gate, where the lane has two (delay line and history), and the skew between the gated roots and the mux root was not reported
     - low
     - plan 4.3 corrected; the lane's skew is reported over every root
     - project clock report of the lane
     - closed: ``make clock-report`` on top-r8 with lane-r8, lane skew 37.7 ps at the slow corner

6 Findings on the probe buffers and the power plan
==================================================

The changes of plan sections 3.2 (probe ports buffered in the strip at the
lane pins) and 3.4 (bumps fed over a 16 um pad, M5 straps at 2.7 um in the
strip) were reviewed against the requirements and the changed plan, and the
findings PW1 to PW5 are listed below. The reviewer found no fault in setup
of the probe paths, the M7 wire delay, placement room for the buffers and
their hold cells, M7 tracks over the south row, or the split of the drop
limit.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - PW1
     - With the lanes' registers near 530 ps or later at the slow corner, the probe paths (400 ps input delay) need well over 100 ps of hold delay each, which plan 3.2 does not size
     - high
     - hold repair behind the probe buffers sizes it; the latencies of plan 3.3 are to be restated from the runs (as VT1)
     - top sign-off ``slack`` (hold at the slow corner); flat timing
     - closed: top-r8 after ``make top-vt-eco``, probe hold +58.1 ps or more with the 5 ps allowance; ``make flat-sta`` 66 of 66
   * - PW2
     - The lane's constraints give the probes a 15 ps minimum input delay, so the lane's own timing does not show the hold delay that the top must add
     - medium
     - none: the top times the lane pins against the lane's timing view, and the hold delay is added only at the top
     - top sign-off ``slack``; flat timing of all levels
     - open: the lane still takes a 15 ps minimum probe delay and keeps four hold buffers behind each probe pin; the budget between the levels is not yet set from flat timing
   * - PW3
     - The pad model treats the bump as ideal metal over 16 um of its net's straps, but the kit has no layer above M9, so a pad drawn on M9 would cut the other net's straps, and the model can flatter the drop
     - medium
     - none yet: the drop is to be reported with both the pad model and single points on the same database, and the pad's layer stated for chip integration
     - sign-off ``ir`` with both source sets on the routed top
     - closed: top-r8 ``ir`` with one feed point per bump (1.78% VDD, 1.91% VSS) after the M8 straps went to 5.4 um
   * - PW4
     - A lane clock root on an 18 nm rail segment midway between straps can spend the lane's 0.75% share alone
     - medium
     - none beyond the lane's own check
     - lane sign-off ``ir`` (limit 0.75%)
     - closed: lane-r8 sign-off ``ir`` (0.36% VDD, 0.38% VSS fed over every pin point; 0.40% and 0.59% fed at the top's vias, lane-r8 release run)
   * - PW5
     - Denser M5 straps and their via stacks take about 13% of M5 and 11% of M3 tracks in the strip, and can block lane pins
     - low
     - none unless global route overflows or pin access fails
     - top global-route overflow; detailed-route violations
     - closed: top-r8 global route without overflow, detailed route without violation

7 Findings on the probe buffers north of their ports
====================================================

The change of plan section 3.2 (every probe port buffered in the strip's
bottom row straight north of its port, with the net to the lane pin left to
repair) was reviewed on paper against the requirements and the changed
plan. Its findings PB1 to PB8 are listed below. The reviewer found no fault
in the M7 port wires, in dropping top-r6's route along the south edge, in
scan, or in the south-edge side of the probe ports.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - PB1
     - The buffers of lanes 4 to 7 stand in the bottom row of the strip's east half, where the SRAM pairs and the retune registers also stand, so a macro or its keep-out reaching that row leaves no site north of those ports
     - high
     - keep the SRAM pairs north of a band of rows along the strip's south edge (the floorplan puts the SRAMs 16.2 um above that edge)
     - top placement with a list of each buffer's offset from its port
     - closed: top-r8, all 272 buffers in the row at y = 129.06 um within 0.504 um of their ports
   * - PB2
     - A probe bit of lane 5 or 7 crosses the strip from its buffer over the SRAM pairs, where repair can place no repeater or hold cell
     - high
     - route the crossings through the gaps between the pairs, or buffer those bits again at the strip's north side
     - top sign-off ``slack`` and ``electrical`` on the probe pins of lanes 5 and 7
     - closed: top-r8 sign-off, probe setup +79.5 ps or more at SS, ``electrical`` passes after ``make top-vt-eco``
   * - PB3
     - Hold cells behind the south lanes' buffers, the clock leaf cells at the south lanes' clock pins and the lanes' other pin escapes compete for the rows at the south lanes' pin edge, so legalization can shift a probe buffer off its port or move a leaf cell
     - medium
     - none beyond legalization; the buffers are resizable and not fixed
     - top placement (buffer offsets); clock report of the block
     - closed: top-r8, as PB1
   * - PB4
     - The north row is mirrored about the x axis only, so the probe pins of lanes 2j and 2j+1 share their x while their ports take two stretches of column j, and one lane per column needs a jog of up to about 51 um between buffer and pin that no budget holds
     - medium
     - state the jog in the probe budget; the net behind the buffer is repaired
     - top sign-off ``slack`` on the probe pins
     - closed: top-r8 sign-off ``slack`` on every probe pin
   * - PB5
     - A budget from the mean clock arrival understates the probe hold need by up to the lane's skew, and plan 3.3 still gives 190 ps for the lane's mux and tree where lane-r8 measured 244 ps at the tree step
     - medium
     - the latencies of plan 3.3 are to be restated from the runs (as VT1 and PW1)
     - top sign-off ``slack`` (hold at SS and FF); flat timing
     - closed: top-r8 probe hold at SS and FF and ``make flat-sta`` pass; the latencies of plan 3.3 are not yet restated
   * - PB6
     - Repair fixes hold against the flow's one set of constraints, so a probe bit padded to zero slack there can fail hold in narrow or shift mode, where the lane's register is clocked later
     - medium
     - hold margin of 10 ps in the flow; the flow's constraints time both functional clocks at once
     - top sign-off ``slack`` (hold in wide, narrow and shift)
     - closed: top-r8 after ``make top-vt-eco``, hold passes in every mode and corner
   * - PB7
     - Over lane 6 the 68 probe wires of lanes 6 and 7, and the retune wires unless they take the east channel, must fit between the M7 power straps, a track count the plan does not give
     - medium
     - the pin script fails when a column has fewer free M7 tracks than probe pins; the retune ports lie under the east channel
     - top floorplan; global-route overflow on M7
     - closed: top-r8 global route, M7 usable over the lanes (pre_grt.tcl), no overflow, 228 probe nets on M7 over their lane
   * - PB8
     - If the probe ports reach the west channel, lane 0's first probe wires run beside both clock trunks for the lane's height and couple into the nearer one only
     - low
     - the pin script keeps every probe port within its south lane's x span
     - top floorplan (port positions)
     - closed: ``make check-floorplan-top``, every probe port on M7 over its column's south lane

8 Findings on the APB clock mux and the M8 pitch
================================================

The plan of section 3.3 was changed to place the APB clock's gates and OR
together at the centre of the APB registers, and section 3.4 to set the M8
straps at 5.4 um per rail. A reviewer who had only the requirements and the
changed section 3 worked cases through it and raised the findings RC1 to
RC8 below. The reviewer also checked the M8 gap against the deck's spacing
rule (1.1 um against 1.0 um for long edges, clean on a test layout and
failing at 0.9 um), the M8 to M9 via arrays, the strap geometry, the pad
covering a strap of its own rail, the M7 tracks over the lanes and the
functional pclk budgets, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RC1
     - Nothing balances the sample registers' tclk path against the APB registers' after the branch, so the APB registers may clock early in shift and break hold on APB-to-sample hops instead
     - high
     - none beyond the placement: the APB gate taps the trunk's mux stage, which also feeds the top's mux (top-r8); the flow repairs hold in shift with the flow's constraints
     - sign-off hold in shift at every corner, both directions; scan shift simulation with back-annotated delays
     - open: top-r8 after ``make top-vt-eco`` passes shift hold at SS, TT and FF (worst +0.7 ps, FF); the back-annotated scan simulation is not run
   * - RC2
     - With 286 ps of trunk and 244 ps of lane tree, lane registers near 530 ps leave the retune registers' budget and the 100 ps block skew in doubt
     - high
     - the budget of plan 3.3 to be derived again from the measured latencies
     - ``make clock-report`` in wide and narrow
     - closed: ``make clock-report`` on top-r8, every session within the limits (542.1 ps, 81.4 ps across the block, 37.7 ps in a lane at SS); the budget of plan 3.3 is not yet derived again
   * - RC3
     - Via stacks from the strip's M5 straps to each M8 crossing could block most of the strip's M6 and M7 tracks
     - high
     - the M8 straps join the M7 straps only (V7); no new shape falls on M1 to M7
     - top global route and detailed route
     - closed: ``make top-pdn-rebuild`` on top-r8 kept all 223,547 supply shapes below M8 unchanged, and the routing had no overflow and no violation
   * - RC4
     - The deck flags V7.M8.AUX.2 on every M7 to M8 via, and the change doubles those arrays
     - medium
     - sign-off DRC to be read on the top with the new grid
     - sign-off ``drc`` on top-r8
     - closed: the top-r8 release run passes ``drc`` (258 rules on 279 windows, no violation) with the M8 straps at 5.4 um
   * - RC5
     - The plan names two bump models, so the before-and-after figures may mix a grid change with a model change
     - medium
     - both figures of plan 3.4 are from one feed point per bump; the sign-off configuration keeps the pad model, which top-r8 passes at 1.19% and 1.04%
     - sign-off ``ir`` with both source sets
     - closed: top-r8 with both source sets (plan 3.4)
   * - RC6
     - The bumps are ideal sources on the block's own M9 straps, with no bump, pad or package resistance, and that is not stated for chip integration
     - medium
     - the assumption to be stated in the integration notes
     - integration notes, power section
     - closed: integration notes 8.3 state that every feed point is an ideal source on the block's M9 straps, with no bump, pad, redistribution or package resistance, and that the chip budgets that drop on top
   * - RC7
     - If the lane's 0.75% is judged with every M6 pin strap as an ideal source, the drop along M6 between the top's M7 crossings falls in neither share
     - low
     - the lane to be judged from points at the M7 crossings, or that segment given a share
     - the lane's own drop run, fed at the top's vias
     - closed: the lane is now judged from the 184 VDD and 192 VSS points where the top's M7 straps land on its M6 pins (``make lane-feeds``, written for the lane whose pins run furthest from a via); lane-r8 reads 0.40% VDD and 0.59% VSS against its 0.75% share, where feeding every pin point read 0.36% and 0.38%
   * - RC8
     - The APB clock mux's select, Vt and input buffering, and its pulse-width and gating checks in every mode, are not given
     - low
     - state them in plan 3.3
     - sign-off pulse width and clock gating in all modes
     - closed: plan 3.3 states the select, the gates and OR with their Vt and the buffering of each input; sign-off ``clocks`` passes 21 of 21 items on top-r8 after the ECO stage

9 Findings on the PLS pilot flag and the symbol period
======================================================

Plan section 4.5 was changed to decode the pilot bit of the PLS code after
each peak and to let the tracker's search skip the lengths of the other pilot
parity, and section 4.6 to carry P to 2^-16 tu. A reviewer who had only the
requirements and the changed plan worked cases through the first version of
that text with short scripts, and raised the findings RD1 to RD6 below. The
reviewer found no fault in the weights, the sign convention (a noiseless SOF
and PLS code gave the right flag at S = 2 to 6 in both modes and at carrier
offsets up to 110/256), the width of F, gaps in ``probe_valid``, low SNR at
zero offset, or the search timing. RD7 came from the sweep of the reference
model that the revised text asked for (plan 4.5).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RD1
     - Reading all S samples of each symbol of pairs 2 to 15 gives the wrong flag at 1% off S with pulse shaping: short 16APSK with pilots at S = 2, 1% short, 14 dB, was read as plain in 21 of 30 frames at MODCOD 20 and 9 of 30 at MODCOD 18 (none at MODCOD 19, the one the cases used), and S = 3 to 6 failed too
     - high
     - only the samples within h = floor((S - 1) / 2) of the peak's phase and only pairs 2 to 11 are read; the supported offset is stated from a sweep; the period cases use MODCODs 18 and 20
     - lane bench ``period``; the sweep of plan 4.5
     - closed: lane-r9 sign-off, ``test=period`` with MODCODs 18 and 20 passes; the sweep of plan 4.5 saw no wrong flag of a peak on its own SOF within 0.5% of S
   * - RD2
     - With the PLS samples missing, F is zero and the flag read as plain, so the search takes the plain length of every pair with pilots (k = 15 at S = 2 reported as k = 14)
     - medium
     - a third flag value, unknown, with which the search tries every k
     - case ``weak_sof`` (probes 2, 3 and 9 read the flag as unknown, plan 7.2)
     - closed: lane-r9 sign-off, case ``pls_missing`` (inside ``test=period``) and three probes of ``weak_sof`` read the flag as unknown and take the length from the interval
   * - RD3
     - A count started when ARMED stores a peak, 19 cycles after the peak event, misses pairs 2 to 5 at S = 2
     - medium
     - the count starts at the peak event; a later peak event drops it
     - lane bench (the model and the RTL compared on every case)
     - closed: lane-r9 sign-off, every lane bench run compares the RTL's reports with the model's
   * - RD4
     - The end of the count was one cycle early against section 4.6's convention, so the model and the RTL could differ near F = 0
     - low
     - the count ends when the product at stage c+2 has the sample time t0 + 25 S step
     - lane bench
     - closed: lane-r9 sign-off, as RD3
   * - RD5
     - "Less than one tu early" was not exact: after the floor, a window edge can be one tu early, and 9 of the 22 blocks of ``normal_pilots`` are
     - low
     - every window edge is now placed exactly from I and L_k (plan 4.6), and the period P is no longer used
     - lane bench ``normal_pilots`` (the refined angle against windows placed from I and L_k)
     - closed: lane-r9 sign-off, ``test=normal_pilots``
   * - RD6
     - A 25-bit quotient in the divider's sequence would not fit in the estimator's 54-cycle report delay
     - low
     - P is no longer used: the divider gives I / L_k as a whole part and a remainder in 5 steps after the rate, and each window edge is then computed exactly in the background (32 cycles an edge), so the report delay stays at 54 cycles and the plan's 77 cycles in all stand
     - lane bench (report cycles against the model)
     - closed: lane-r9 sign-off, the reports leave in the model's cycles in every lane bench run
   * - RD7
     - The sweep of plan 4.5 found about 0.4% of searches reading a wrong flag at every offset, zero included, mostly after a later peak of the same hypothesis inside the PLHEADER (symbols 64, 74 or 88 of some PLS codes) replaced the stored peak; a wrong flag then forces the other length of the pair
     - medium
     - none in this release: the rate is stated in plan 4.5
     - the sweep of plan 4.5 (not a committed test)
     - open

10 Changes for area recovery
============================

Plan section 6 was changed so that a flip-flop that copies another chain
flip-flop on the same clock net stays a plain flip-flop on the chain
(a scan follower), and section 3.3 so that the top's mux takes its clocks
from a row root of the trunk tree. No review by a reviewer with only the
requirements and the changed plan has been made of these two changes. The
points below were worked through while the changes were made, and are
listed with what covers them until such a review is made.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Case worked through
     - Severity
     - Handling
     - Covered by
     - Status
   * - RA1
     - A follower whose clock is gated by an enable that is closed in shift would not shift
     - high
     - a follower shares its predecessor's clock net; the history gates take ``scan_en`` as their test enable
     - scan shift simulation of the lane (both chains, lengths equal to the netlist's)
     - closed on lane-r10's routed netlist; the top's not yet run
   * - RA2
     - A flip-flop with two plain copies would fork the chain
     - medium
     - each flip-flop passes the chain to one follower at most; the other copy keeps its scan mux
     - floorplan check's chain trace (fails on a fork), scan shift simulation
     - closed on lane-r10's placed netlist
   * - RA3
     - A follower's D input has more hold than a scan flip-flop's, whose D passes the scan mux
     - medium
     - the flow repairs it; the correlator histories took about 670 hold buffers on their D paths where 601 had stood on their scan hops
     - lane-r10's tree step and sign-off (hold)
     - closed: lane-r10's sign-off reads +4.8 ps of hold at FF (1,347 hold buffers against lane-r9's 1,359)
   * - RA4
     - The top's registers clocked earlier against the lanes' move setup onto the lanes' report valid bits (38 ps at the slow corner in top-r9)
     - medium
     - the top's mux moves up one stage only
     - top-r10's tree step and global route
     - open: top-r10's global route has no setup miss; its routed timing is not yet read
   * - RA5
     - The review of these changes by a reviewer with only the requirements and the changed plan
     - medium
     - not made in this work
     - none
     - open

11 Changes for the report mode, the pilot scrambling and APB answers
====================================================================

Specification sections 4.6 and 5.6 were changed: the report takes the mode
of its peak, the estimator turns each pilot product back by the PLFRAME
scrambling of code 0, and an APB answer completes only the transfer that
issued its request. No review by a reviewer with only the requirements and
the changed specification has been made of these changes. The points below
were worked through while they were made, and are listed with what covers
them.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 18 6

   * - ID
     - Case worked through
     - Severity
     - Handling
     - Covered by
     - Status
   * - RB1
     - A peak in the cycle in which a configuration register has taken a change, before the restart, would set the mode, record and center of a report still in flight
     - medium
     - such a peak and a peak of the restart cycle are not captured; the restart drops both
     - lane bench ``mode_at_peak`` for the mode, ``change_at_peak`` for the center (a lone peak while the confirm report is in flight, the change at it and up to two cycles either side); hand-made copies without the change term and without the restart term both fail it
     - closed on RTL
   * - RB2
     - An event that leaves the tracker in the cycle of the restart was searched with the old mode, and is accepted
     - low
     - it carries the mode of its peak, as specification 4.6 allows
     - lane bench ``mode_at_peak`` (delays that keep the report)
     - closed on RTL
   * - RB3
     - A product whose two samples lie in one symbol (symbol period above S samples) is turned back by the step of its newer sample's symbol
     - low
     - the rule is stated in specification 4.6 and the model follows it; at exactly S samples a symbol it never happens
     - model against RTL on every case with pilots (``period_short``, ``period_long``, ``normal_pilots``, ``pilot_scrambled`` and others)
     - closed on RTL
   * - RB4
     - Frames scrambled with another code than 0 give wrong pilot angles
     - medium
     - not supported, stated in specification 4.6 and the channelizer rules of the integration notes
     - none
     - open by scope
   * - RB5
     - The review of these changes by a reviewer with only the requirements and the changed specification, and a testbench written by someone other than the RTL's author
     - medium
     - not made in this work
     - none
     - open
