.. ============================================================================
.. lane-r8.rst  Lane clock tree rooted behind the clock mux
.. ============================================================================

===============================================
Run lane-r8: lane tree rooted behind the clock mux
===============================================

lane-r8 takes lane-r7's placement through a new clock tree hook, detailed
routing and a scripted clock-port stage to GDS, and is the lane that the
flow now builds. The hook (``flow/bsd_lane/cts.tcl``) joined the flow with
it, and the top was built again against its views (run top-r6).

1 Cause
=======

lane-r7's tree took 352 ps at the slow corner after the lane's clock pins
(routed), and the top's trunks take about 336 ps of the 600 ps allowed
from the corner pins, so the lanes' registers sat near 700 ps. Three
things in the tree builder's result made up most of the excess:

* The raw clocks got trees of their own, two BUFx16f (about 44 ps) ahead
  of each mux gate.
* The gates behind the mux were balanced against the register tree with
  a fork buffer and three delay buffers (84 ps).
* The six sequencer flops on the raw clocks were balanced to the
  registers behind the mux with 13 to 20 delay buffers each way, which
  serve no timing need, because those flops meet the sample domain only
  through synchronizers.

The slowest register path on lane-r7's tree database, with the flow's own
estimate:

::

    23.9   33.2 ^ clkbuf_0_clk_wide/Y (BUFx16f_ASAP7_75t_L)
    31.7   84.8 ^ u_clk_mux/u_gate_wide/u_icg/GCLK (ICGx4_ASAP7_75t_L)
    42.6  127.5 ^ u_clk_mux/u_or/u_or/Y (OR3x4_ASAP7_75t_L)
    24.2  151.6 ^ delaybuf_3_clk_wide/Y (BUFx16f_ASAP7_75t_L)
    ...
    10.6  360.1 ^ g_probe[1].u_diff/prod_i[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

2 Fix
=====

A tree hook (``flow/bsd_lane/cts.tcl``) passes only the mux
output net and the four gated probe nets to the builder as roots, so the
raw clocks get no buffers and no delay buffers are added. After the
builder returns, each probe gate is hung back on the register-tree net
whose depth matches its own, and moved next to that net's driver. The mux
gates, the OR, the probe gates and the tree buffers are SLVT. The SLVT
tree departs from the Vt plan (LVT for flops and clock buffers), which plan
section 3.3 now records; the review of that change is in the design review
(findings VT1 to VT4). The SLVT share before the cap came to 24.3% of cells
against 23.2%.

3 Results
=========

Both columns are the flow's own figures on the same placement at the slow
corner. Insertion and skew are those of ``scripts/clock_report.tcl`` on the
tree database with the platform's clock wire estimate, for the 6,395 sinks
behind the mux in wide mode.

=============================  ==============  ==============
Figure                         lane-r7         lane-r8
=============================  ==============  ==============
Insertion after the lane pins  374.6 ps        243.7 ps
Skew behind the mux            44.6 ps         41.4 ps
Sequencer flops' arrival       353.3 ps        7.8 ps
Hold buffers after the tree    1,766           1,333
Setup WNS, global route        +7.3 ps         +5.8 ps
Hold WNS, global route         -2.7 ps         +10.0 ps
Overflow, global route         0               0
=============================  ==============  ==============

The hook's figures at the tree step and global route equal those of its
last trial to the digit (setup +5.839 ps, hold +10.003 ps, 167 hold
buffers at global route), so the step repeats at 8 threads.

4 Route and clock-port stage
============================

Detailed routing took 42 minutes at 8 threads and ended with no violation
(1,353, 826, 27 and 0 after its four passes). Sign-off's first pass on
the routed lane failed ``electrical`` on two items only: ``clk_wide`` and
``clk_narrow`` met the mux sequencer flops with no buffer between, since the
hook had taken the raw clocks' buffers away (``tclk`` meets only its mux
gate, which the check accepts).

A scripted stage on the routed and filled database (``make
lane-clock-port-eco``, ``flow/bsd_lane/clock_port_eco.tcl``) now puts one
BUFx4f between each of the two pins and its three sequencer flops, leaves
the mux gates on the pins, legalizes only the new cells, routes the changed
nets incrementally and fills again. Its router passes ended with no
violation (43, 37, 37, 0).

Its first version also moved the mux gates behind the new buffer, because a
clock gate is sequential to the database. The lane's timing views then gave
every output 23 ps more clock-to-output at the slow corner than before the
stage. The stage now keeps the gates on the pin and stops if anything but
the buffer and a gate remains there. Against the views written before the
stage, the views after it differ only on the arcs to the sequencer flops
(``clk_sel`` and ``rst_n``, 17 ps later at the slow corner); every other
arc is within 1.2 ps, and the abstract is unchanged, so the top built from
the earlier views keeps the current abstract.

5 Sign-off
==========

The full ``signoff run --record`` on the lane after the clock-port stage
(build of this record's commit, 8 threads for the flow, ``-j 3`` for
sign-off) ended in SIGNOFF PASS with 27 checks passed, as lane-r7b did. It
replaces lane-r7b as the lane the top is signed off against.

=====================  ==================  ==================
Figure                 lane-r7b            lane-r8
=====================  ==================  ==================
Setup WNS (SS)         +1.4 ps             +1.3 ps
Hold WNS (SS)          +4.4 ps             +6.2 ps
Static drop (VDD)      not read            0.36% (limit 0.75%)
Power                  not read            22.7 mW
Cells (synthesis)      40,022              40,022
=====================  ==================  ==================

The worst setup path is ``rpt_ready`` into ``u_packer/rpt_data[62]``, the
worst hold a scan path inside ``u_packer``. The drop peaks at the history
clock trees' buffers.

6 Not run
=========

* The fast corner and the shift mode were not measured for insertion at
  the tree step.
* The full-netlist rate switch runs without cell delays, so it does not
  show on which edge ``clk_ack`` changes (review finding VT2).

The layout picture img/bsd_lane_final.png is lane-r8 after the clock-port stage, from the flow's final report.
