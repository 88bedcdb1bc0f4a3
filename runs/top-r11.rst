.. ============================================================================
.. top-r11.rst  Top with APB answers owned by their transfer
.. ============================================================================

=============================================================
Run top-r11: APB answers owned by their transfer, on lane-r11
=============================================================

top-r11 is the top of commit ``ae90d17`` taken from synthesis through the
flow at 8 threads against lane-r11's timing views (one session a corner),
with top-r10's flow (the top's mux fed from a row root of the trunk
tree), then the pin bridges, the routed timing run and the flavour-swap
stage.

1 Fault and fix
===============

A TBL_CMD that started right after ``presetn`` took the answer of the
access that ``presetn`` had cut. ``presetn`` cleared the waiting transfer
but kept its request up until the sample domain answered, and
``table_answer`` did not check which transfer had issued the request. In
the top bench's new test ``cmd_presetn`` (a TBL_CMD read waiting behind a
pending commit and its copy, cut by ``presetn`` 15 to 35 ns into its
access phase, and a new TBL_CMD in the first pclk cycle after the
release) the RTL of ``706d1cd`` completed the new read on the cut
access's answer, before the window was cleared::

    CHECK FAILED (cmd_presetn, line 1721): TBL_CTRL after the cut access ended:
    0x80 reads 0x00000028, expected 0x00000000 under mask 0x00001fff

``bsd_apb`` now marks that the waiting transfer issued the pending request
(``table_issued``, ``commit_issued``), and an answer or an abandon
completes only that transfer. The new read then waits until the cut access
has ended and the window has been cleared, and reads record 0 of input 0;
a new write to the active table completes with PSLVERR (three trials, all
pass). The commit's answer took the same form and is mended the same way.
No test covers it. By reasoning, not by a run: the sample domain answers
a commit at once, so its four-phase handshake takes about five pclk
cycles, and with ``presetn`` held for at least eight cycles it has ended
before a new COMMIT can start, unless the sample clock stops for longer
than that.

2 Flow
======

The table compares the flow's figures with top-r10 (against lane-r10's
views, at commit ``d5edaf6``). Slack at the tree step is the flow's own
estimate at the slow corner, after its repair with 10 ps margins.

=================================  ==============  ==============
Figure                             top-r10         top-r11
=================================  ==============  ==============
Repair buffers at placement        1,461           1,498
Hold buffers at the tree           1,419           1,123
Setup after the tree's repair      -12.2 ps        +10.0 ps
Hold after the tree's repair       +1.6 ps         +8.3 ps
Global route overflow              0               0
Repair and hold buffers at GRT     not recorded    157, 52
Detailed route, first pass         13,572          13,551
=================================  ==============  ==============

Global routing left no overflow at 11.8% of the routing resource (M2 16.8%,
M6 17.1%), yet the first pass of detailed routing took 38.5 minutes and
left 13,551 violations, like top-r9 (13,251) and top-r10 (13,572). The
second pass took 44 minutes (1,313 left), the third 13 (863), the fourth
7 (14), and the last passes left none, so detailed routing took 104
minutes and synthesis to detailed route 148 minutes. The passes' markers
were not read; the slow first passes on an uncongested global route point
at pin access rather than track demand, which is still to be looked at.

3 Sign-off
==========

The routed timing run before the flavour-swap stage (``--only
parasitics,slack,electrical``) passed slack, 63 of 63 (setup +9.5 ps,
hold +1.6 ps), and failed electrical on 11 pins over the 320 ps slew
limit at the slow corner in every mode, the worst at ``u_cfg/_2170_/Y``
(334.2 ps). The stage swapped 7 cells in wide to SLVT for slew (five
inverters in ``u_cfg``, one in ``u_merge`` and the input buffer
``input48``), none in narrow or shift.

``signoff run signoff/bsd_top.toml --record -j 8`` on the databases after
the stage ended in SIGNOFF PASS with 29 checks passed and 5 not
applicable (65 minutes, DRC 279 windows), reading lane-r11's sign-off for
``levels``. It wrote the top's figures to ``runs/signoff.csv``.

=====================  ===============================  ===============================
Figure                 top-r9 (release 1.1)             top-r11
=====================  ===============================  ===============================
Setup WNS              +6.4 ps (wide, SS)               +9.5 ps (wide, SS)
Hold WNS               +2.3 ps (shift, FF)              +1.6 ps (shift, FF)
Slew, worst            319.4 ps                         317.4 ps (u_cfg, SS)
Static drop, VDD/VSS   1.22%, 1.06%                     1.22%, 1.07%
Power (workload, TT)   248.9 mW                         250.2 mW
Cell area (own)        4,700.1 um2 after the tree       4,489.5 um2
Synthesized cells      29,026                           29,006
DRC, LVS               clean, 7 of 7                    258 rules on 279 windows clean,
                                                        7 of 7
Bench, coverage        17 of 17, 93.37%, 90.93%         18 of 18, 93.99%, 91.57%
Mutants caught         28 of 30, 17 of 20               28 of 30, 16 of 20
=====================  ===============================  ===============================

The worst setup path runs inside the merge (``u_merge/full[4]`` to its
report word), and the worst hold path (shift, FF) from the APB's staged
center into ``u_cfg``.

4 Project reports
=================

The reports ran on the databases after the flavour-swap stage, beside the
top's sign-off run, flat timing and the clock report with the netlists and
parasitics of the two sign-off runs.

=========================  ==================================================
Report                     Result
=========================  ==================================================
Flat timing                65 of 66 limits pass. Setup +9.5 ps (wide, slow),
                           +95.6 ps (narrow and shift, slow); hold +2.7 ps
                           at the fast corner in wide and narrow, -0.1 ps in
                           shift (FAIL, one path)
Clock report               pass: insertion 503.7 ps wide and 514.1 ps narrow
                           at the slow corner, skew 36.0 ps in a lane, 71.8
                           ps and 80.8 ps across the block
Scan shift, top            18 chains, 58,853 flops, pass
Four-state reset           lane RTL, top RTL, both routed netlists, pass
Full-netlist rate switch   pass: 13.82 clk_narrow cycles at most, 198 reports
                           and 189 commands checked, 17 reports across a
                           switch, time base lost 4.13 to 6.21 tu (to
                           narrow) and 1.56 to 2.81 tu (to wide)
SLVT share                 24.26% of the block (lane 23.47%, top 32.59%)
Channels                   pass
Floorplan and scan check   pass, widest channel 11.106 um
=========================  ==================================================

The flat hold miss runs from ``scan_in[0]`` (input port in shift, its
delay referred to the top's clock at ``u_slot/record_2[5]``) into lane 0's
first chain flop ``g_probe[0].peak_center[2]``, whose clock arrives later
through the lane's own tree::

    Startpoint: scan_in[0] (input port clocked by tclk)
    Endpoint: u_lane0/g_probe[0].peak_center[2]$_DFFE_PP_
                                  -0.1   slack (VIOLATED)

Sign-off judges that path through the lane's timing view and passes it
(+4.6 ps). Section 5 mends it on the top's side of the port.

5 Lane-pin hold step
====================

The flavour-swap stage (``make top-vt-eco``) gained a last step at commit
``853365d``, ``flow/bsd_top/lane_pin_hold_eco.tcl``: each lane pin whose
hold slack at FF, as the routed timing run reads it through the lane's view
in any mode, is under 8 ps has the top's cell that drives it swapped to the
next slower flavour, where the pin's setup keeps 40 ps. The slacks come
from that run's timing tables, because an OpenROAD session in shift mode
found no clock arrival at ``u_slot/record_2[5]``, the register that the
scan ports' budgets count from, and left the scan ports untimed (arrival
INF at ``input53/Y``). Seen failing with a missing table folder and with
the slack rows removed from the tables.

On top-r11 the routed timing run read one lane pin under 8 ps,
``u_lane0/scan_in[0]`` at +4.6 ps in shift; the next stood at +10.8 ps
(``u_lane1/probe_i[14]``, narrow). The step swapped ``input53``, the
top's input buffer of ``scan_in[0]``, from ``BUFx2_ASAP7_75t_L`` to
``BUFx2_ASAP7_75t_R``. The step ran on the database after the seven swaps
of section 3, from the same routed timing run, so the database equals what
the whole stage gives from the routed top; the views, GDS and pin bridges
were then written again as the stage does.

=============================================  ==============  ==============
Figure                                         before          after
=============================================  ==============  ==============
Hold at u_lane0/scan_in[0], sign-off (shift)   +4.6 ps         +7.2 ps
Flat hold, shift FF, scan_in[0] path           -0.1 ps         +2.8 ps
Flat hold, shift FF, worst                     -0.1 ps         +1.3 ps
Flat timing, limits passed                     65 of 66        66 of 66
Setup at u_lane0/scan_in[0] (shift, SS)        +6,586.0 ps     +6,583.1 ps
=============================================  ==============  ==============

The worst flat hold in shift at FF is now the top's own path from
``u_apb/staged_center[174]`` into ``u_cfg/cfg_enable[10]`` (+1.3 ps flat,
+1.6 ps in sign-off). Every other flat figure is unchanged from section 4:
setup +9.5 ps (wide, slow) and +95.6 ps (narrow and shift, slow); hold at
the fast corner +2.7 ps in wide and narrow; hold across a lane pin at the
fast corner +6.9 ps (wide), +4.9 ps (narrow) and +2.8 ps (shift).

The top's sign-off (``signoff run signoff/bsd_top.toml --record -j 10``)
on the database after the step ended in SIGNOFF PASS with 29 checks
(56 minutes), with the figures of section 3, so ``runs/signoff.csv`` did
not change. The lane's sign-off was run again on lane-r11 with the same
sources (``--record -j 12``): SIGNOFF PASS, 27 checks, the figures of
lane-r11's run. The project reports of section 4 ran again on the new
database and pass, flat timing 66 of 66.
