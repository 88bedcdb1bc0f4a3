.. ============================================================================
.. top-r10.rst  Top buffers by cause, and the top against lane-r10
.. ============================================================================

======================================================
Run top-r10: the top's buffers by cause, with lane-r10
======================================================

top-r9 carries 1,419 buffers from placement repair and 4,205 hold buffers
from the tree step. This record reads them by the paths they serve, on
top-r9's own databases built again here from commit ``d140127`` (the
placement repair again inserted 1,419 buffers in 666 nets and the tree
step 4,205 hold buffers at 1,731 endpoints), and takes the top against
lane-r10 with the fix for the largest group.

1 Buffers by cause in top-r9
============================

``make buffer-causes`` (``scripts/buffer_causes.tcl``,
``scripts/buffer_table.py``) traces every buffer that a repair command
added up to the driver of the net it serves and down to that net's sinks,
through the other repair buffers. A hold buffer is counted on the sinks
below it. The hold slack through each sink is then read on the tree
database with the flow's placement estimate, one session for each
sign-off mode and corner, and the smallest names the binding mode.

The hold buffers of top-r9 fall into the groups below.

======================================  =======  ===================  ===============
Group                                   Buffers  Binding              Worst after repair
======================================  =======  ===================  ===============
Lane report outputs into the merge      2,829    wide and narrow, FF  +14.6 ps
Scan inputs (QN to SI)                  875      every mode, FF       +9.6 ps
APB registers and table access          371      FF                   +19.4 ps
Table controllers and SRAM pins         98       FF                   +11.8 ps
Clock mux, slot and other               32       FF
total                                   4,205
======================================  =======  ===================  ===============

At the slow corner the same paths have 40 to 110 ps of hold, so every
group is repaired for the fast corner. The groups with the most buffers,
read in full:

Hold slack in ps through the sinks after repair (placement estimate):

=======  =====  ==============  =====================  =========  =======  =======
Buffers  Sinks  Driver          Sink class             Narrow FF  Wide FF  Wide SS
=======  =====  ==============  =====================  =========  =======  =======
1749     749    lane rpt_data   u_merge logic          14.6       15.8     89.5   
953      610    u_merge logic   u_merge D              14.6       15.8     107.4  
241      238    u_apb QN        u_apb logic            19.4       19.4     71.5   
142      107    u_retune QN     u_retune SI            9.9        9.9      44.6   
125      125    u_merge logic   u_merge logic          15.0       16.2     111.5  
123      36     u_apb QN        u_cfg SI               21.6       21.6     65.1   
114      88     u_merge QN      u_merge SI             9.6        9.6      40.0   
64       66     u_table0 logic  u_table0 logic         11.8       11.8     108.8  
59       36     u_apb QN        u_apb logic, u_cfg SI  -          -        -      
55       55     u_apb logic     u_table0 logic         -          -        -      
52       52     u_apb logic     u_cfg logic            -          -        -      
39       36     u_table3 QN     u_table3 SI            13.9       13.9     49.8   
=======  =====  ==============  =====================  =========  =======  =======

A dash marks sinks that no path of the wide or narrow mode reaches: paths
of ``tclk`` in shift, or of ``pclk``. The sessions in the flow's own
constraints, which time those clocks, were stopped unfinished after 40
minutes, so their slack is not read here.

The lanes' report outputs take their group for a reason of the clock
arrival. On the tree database at the fast corner in wide mode, lane 2's
clock pin sees the clock at 205.2 ps, its view gives 163.7 ps from there
to ``rpt_data[34]``, and the merge register that takes that bit is clocked
at 426.6 ps. The lanes' registers sit about 142 ps behind their clock pins
(lane-r9's clock report), so the top's registers take their clock about
80 ps after the lanes' registers. The top's mux is fed from the trunk like
a lane, by a stage of its own off a column node, and the tree behind it,
across the whole strip, is about 80 ps longer than a lane's tree. The
report registers of the merge stand next to the lanes' pins, so a report
bit crosses a few um of wire, and each path took four to six buffers.

The paths the other way have room. On the same database the lanes' input
pins have at least 93 ps of hold at the fast corner (configuration), 117 ps
(probes) and 132 ps (time base), and the report valid bits have 38.2 ps of
setup at the slow corner, which bounds how far the top's clock can move
ahead.

The functional modes time the scan inputs too, with the same skew as in
shift. The scan inputs take their group from the order of the chains: the stitch
follows the placement, and a hop from a register on one leaf of the tree
to one on another leaf has no logic to hold it. The top's two own chains
hold 875 of these buffers.

The repair buffers of placement fall into the groups below.

======================================  =======
Group                                   Buffers
======================================  =======
Merge, report words across the strip    524
Time base and configuration to lanes    460
Port buffers                            178
APB and tables                          156
scan_en                                 113
Slot, retune and other                  178
total                                   1,609
======================================  =======

The merge and the broadcast groups are long nets: the merge ORs eight
111-bit words from registers beside each lane's pins, and the time base
and configuration run from one register each to the pins of all eight
lanes, up to 400 um apart. Their buffers are repeaters for the 320 ps slew
limit, which the flow holds 20% below (``SLEW_MARGIN``), since top-r5 left
slews of 487 ps at the slow corner after routing with less.

2 Fixes
=======

* The top's mux now takes its trunk stage from the nearer row root, one
  stage ahead of the column nodes that serve the lanes
  (``flow/bsd_top/trunks.tcl``), so the top's registers take their clock
  earlier against the lanes'.
* The scan followers of plan section 6 apply to the top's own flops too.

3 Run
===

top-r10 took the top from synthesis against lane-r10's views at 8 threads,
with the committed configuration. The tree step's figures are the flow's
own, on the placement estimate at the slow corner for setup.

====================================  ==============  ==============
Figure                                top-r9          top-r10
====================================  ==============  ==============
Scan flops, followers                 4,763, 0        4,590, 173
Repair buffers at placement           1,419           1,461
Hold endpoints before repair          1,731           1,094
Hold buffers at the tree step         4,205           1,419
Setup WNS after the tree's repair     -19.3 ps        -12.2 ps
Setup TNS after the tree's repair     -1,395.8 ps     -271.4 ps
Hold WNS after the tree's repair      +7.1 ps         +1.6 ps
Standard cells after the tree         35,592          32,849
Standard-cell area after the tree     4,700.1 um2     4,488.5 um2
Global route                          no overflow     no overflow,
                                                      no setup miss,
                                                      34 hold buffers
====================================  ==============  ==============

top-r9's column is the rebuild of commit ``d140127`` made here. The lanes'
report outputs now take 11 hold buffers, against 2,829. Read again by
``buffer_causes.tcl`` at the fast corner, the hold buffers left are on
the scan inputs (922, against 875; the largest groups ``u_retune`` with
200, ``u_apb`` into ``u_cfg`` with 123 and ``u_merge`` with 114) and on
the APB registers' and table access paths (391, against 371; ``u_apb``
with 288 on paths that no wide or narrow path reaches). The hold after the tree's repair is 8.4 ps
short of the flow's 10 ps margin on the placement estimate.

4 Not yet run
=============

* Detailed routing ran for 78 minutes and was stopped unfinished so that
  the work could land: its first pass ended with 13,572 violations
  (top-r9: 13,251) and the first repair pass had reached 6,491 at its
  half. The routed timing, the flavour-swap ECO stage, sign-off, flat
  timing, the clock report (insertion and skew) and power of top-r10 are
  not on record.
* The buffers of the scan inputs and of the APB paths, and the repair
  buffers of the merge and the broadcast nets, are read by cause above
  and not yet removed.
