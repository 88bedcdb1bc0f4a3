.. ============================================================================
.. lane-r8.rst  Lane clock tree rooted behind the clock mux
.. ============================================================================

===============================================
Run lane-r8: lane tree rooted behind the clock mux
===============================================

lane-r8 takes lane-r7's placement through the clock tree and global route
with a new tree hook. It was stopped at global route on purpose, because
a lane with a shorter tree changes the clock arrival that the top was
balanced against, and the top could not be rebuilt with it in the same
session. The hook is kept as a patch (``patches/lane_cts_hook.diff``) and
is not part of the flow.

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

A tree hook (``flow/bsd_lane/cts.tcl`` in the patch) passes only the mux
output net and the four gated probe nets to the builder as roots, so the
raw clocks get no buffers and no delay buffers are added. After the
builder returns, each probe gate is hung back on the register-tree net
whose depth matches its own, and moved next to that net's driver. The mux
gates, the OR, the probe gates and the tree buffers are SLVT. The SLVT
tree departs from the Vt plan (LVT for flops and clock buffers, plan
section 3), which must record it before the hook joins the flow. The
SLVT share before the cap came to 24.3% of cells against 23.2%.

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

4 Not run
=========

* No detailed route, extraction or sign-off run was made on lane-r8, so
  every figure rests on placement or global-route estimates.
* The fast corner and the shift mode were not measured for insertion.
* The top was not rebuilt against lane-r8's views. With the lanes near
  580 ps from the corner pins and the top's registers at 538 to 591 ps
  (top-r5), the skew across the block would come within 100 ps, but that
  is an estimate, not a measurement.
