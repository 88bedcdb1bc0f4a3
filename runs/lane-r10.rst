.. ============================================================================
.. lane-r10.rst  Lane area recovery by scan followers
.. ============================================================================

=======================================================
Run lane-r10: area recovery by shift-register followers
=======================================================

lane-r10 is lane-r9's RTL, unchanged, taken from synthesis through the flow
in the frozen outline with one change to scan insertion: a flip-flop that
copies another chain flip-flop on the same clock net stays a plain
flip-flop, and the chain runs through its D input (plan section 6). Its
cells fill 50.50% of the core at the floorplan, against 53.12% for lane-r9.

1 Where the area is
===================

The tables below come from the synthesis report of each run
(``make area-table``, ``scripts/area_table.py``). Flops, buffers and
inverters are counted by master, adder cells are the XOR, XNOR and majority
cells that adders and comparators map to, and-or cells are the AO, OA, AOI
and OAI gates that carry most of the muxes. The scan growth column is the
area that swapping every plain flop for its scan twin adds.

Synthesized area of lane-r9 (41,011 cells), in um2:

===============  ======  ======  ========  ======  ======  =======  =========  ===========  ======  ============  ===========
Unit             Copies  Cells   Area      Share   Flops   Buffers  Inverters  Adder cells  And-or  Simple gates  Scan growth
===============  ======  ======  ========  ======  ======  =======  =========  ===========  ======  ============  ===========
bsd_corr         4       18,948  2,603.4   49.1%   1195.6  80.7     186.4      368.7        488.4   283.6         298.9
bsd_pilot_est    2       8,453   997.2     18.8%   222.2   54.2     32.3       164.9        292.4   231.2         55.5
bsd_frame_track  2       5,550   680.8     12.8%   168.5   30.7     22.3       143.7        173.7   141.8         42.1
bsd_packer       1       2,843   367.4     6.9%    131.2   31.0     14.9       0.1          135.9   54.3          32.8
bsd_diff         2       2,765   322.4     6.1%    45.5    15.7     10.7       73.4         90.8    86.3          11.4
bsd_pls_flag     2       1,089   133.8     2.5%    39.7    5.1      3.9        12.7         32.3    40.1          9.9
bsd_peak         2       764     99.0      1.9%    45.5    7.8      8.6        2.1          23.8    11.1          11.4
lane level       1       531     85.8      1.6%    58.3    0.9      6.3        9.1          4.9     6.2           14.6
other units      13      68      12.3      0.2%    7.9     0.0      1.1        0.0          0.0     1.0           1.8
total                    41,011  5,302.1   100.0%  1914.4  226.0    286.6      774.9        1242.2  855.6         478.5
===============  ======  ======  ========  ======  ======  =======  =========  ===========  ======  ============  ===========

Flops are 36% of the synthesized area and their scan twins add another 9%.
The correlators' histories alone hold 3,480 of the 6,565 flops.

The lane grew by 121.5 um2 from lane-r8 to lane-r9 (5,180.6 um2 and 40,022
cells for lane-r8's RTL, synthesized again here at commit ``7efad8e``):

================  =========  =========  ========  =================================
Unit              lane-r8    lane-r9    Change    RTL change
================  =========  =========  ========  =================================
bsd_pls_flag      none       133.8      +133.8    new unit, 136 flops
bsd_pilot_est     1,013.9    997.2      -16.7     exact window edges, 22 more flops
bsd_frame_track   692.0      680.8      -11.2     search skips the other parity
bsd_corr          2,577.3    2,603.4    +26.1     none
bsd_packer        382.2      367.4      -14.8     none
other units       515.2      519.5      +4.3      none
total             5,180.6    5,302.1    +121.5
================  =========  =========  ========  =================================

The pilot flag is the whole growth. The changes in units whose RTL did not
change come from the mapper, which gives each module a slightly different
netlist from one synthesis to the next of the same design (about 1%).

2 Attempts
==========

Four changes were tried, each judged at the floorplan and at placement.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Change
     - Floorplan
     - Placed
     - Outcome
   * - ABC area script (``ABC_AREA = 1``)
     - not run
     - not run
     - rejected: 48,585 cells and 5,950 um2 at synthesis, 12% more than the delay script
   * - ABC's buffers removed at the floorplan (``REMOVE_ABC_BUFFERS = 1``)
     - 51.04%
     - 52.09%
     - rejected: placement put the buffers back (lane-r9 placed at 52.07%) and setup after placement fell from +35.2 to +6.3 ps, so the figure moved and the area did not
   * - correlator history stored with alternate inversion, and scan followers
     - 49.68%
     - 48.42%
     - rejected at the tree: with each entry's QN driving the next entry's D, the histories needed 2,951 hold buffers (3,609 in the lane against 1,359). The inverter between entries had been their hold delay. The history change was proved equal to release 1.1's by ``scripts/unit_equiv.sh`` (1,303 points) and is not kept
   * - scan followers alone
     - 50.50%
     - 49.38%
     - kept (this run)

Placement of the third row ran at 6 threads, the others at 8.

3 Scan followers
================

The swap after the floorplan (``flow/common/scan_swap.tcl``) keeps a
flip-flop plain when its D input is the output of another chain flip-flop
through buffers and inverters only, on the same clock net, and that other
flip-flop passes the chain to no other follower. The stitch after global
placement (``flow/common/scan_stitch.tcl``) finds the same runs, connects
each run's first flip-flop by its scan input, and continues the chain from
its last follower. The chains are split where the flop count halves.

=========================  ==================  ==================
Figure                     lane-r9             lane-r10
=========================  ==================  ==================
Flops on chain 0 / 1       3,277 / 3,278       3,277 / 3,278
Scan flip-flops            6,555               2,638
Followers                  0                   3,917
Hops of chain 0 / 1        4,749 / 5,779 um    3,688 / 4,280 um
=========================  ==================  ==================

The scan shift simulation (``make scan-shift-lane``) shifts both chains
from three random starts and from all ones, and the lengths it measures
equal the flops traced in the netlist. It also exposed a weakness of its
own analysis: a long follower run shifts one start value out many times,
and the output of the all-ones start showed the marker at cycle 2,175 of
chain 0. The length is now taken at the first lag from which the whole
rest of the output is the stream. A copy with the scan input of chain 0's
position 1426 tied low fails it, as does the floorplan check's own trace.

4 Flow
======

The flow ran from synthesis at 8 threads with the lane's committed
configuration. Figures at the slow corner are the flow's own.

==============================  ==========  ==========
Figure                          lane-r9     lane-r10
==============================  ==========  ==========
Synthesized cells               41,011      41,011
Utilization at the floorplan    53.12%      50.50%
Utilization placed              52.07%      49.38%
Hold buffers after the tree     1,359       1,347
Detailed route                  41 min      29 min
==============================  ==========  ==========

lane-r9's column is the rebuild of commit ``d140127`` made here, which
gave lane-r9's synthesis, floorplan and hold buffer counts again.

The hold buffers did not fall. The 601 that lane-r9 put on the scan hops
inside the correlators went with the scan muxes, and about 670 came back
on the same histories' D paths, through one inverter into a plain
flip-flop. A scan flip-flop's D input passes its scan mux, so it needs
less hold than a plain flip-flop's.

5 Sign-off
==========

The full ``signoff run signoff/bsd_lane.toml --record -j 6`` on the routed
lane ended in SIGNOFF FAIL with 26 checks passed, 7 not applicable and one
failed, ``rtl``, and wrote the lane's figures to ``runs/signoff.csv``. The
table compares it with lane-r9's sign-off.

=====================  ==================  ==================
Figure                 lane-r9             lane-r10
=====================  ==================  ==================
Setup WNS (SS)         +9.7 ps             +28.3 ps
Hold WNS (FF)          +2.6 ps             +4.8 ps
Cell area              5,893.8 um2         5,601.2 um2
Placed cells           not recorded        41,393
Power (workload, TT)   23.25 mW            22.82 mW
Static drop, VDD       0.61%               0.59%
Wire length            148,738 um          139,531 um
Timed endpoints        39,718              27,967
Bench, coverage        17 of 17, 97.0%     17 of 17, 97.0%
                       and 94.8%           and 94.8%
Mutants caught         29 of 30, 18 of 20  29 of 30, 18 of 20
DRC, LVS               pass                pass
=====================  ==================  ==================

The cell area fell by 292.6 um2 (5.0%). The timed endpoints fell by
11,751, three for each follower, whose scan input and scan enable went
with its scan mux. The three mutant survivors are lane-r9's, on the same
RTL (``runs/lane-r9.rst``, section 4).

``rtl`` failed with ``376 of 3534 registers' next states differ from the
RTL`` and ``3074 registers of the RTL have no partner``, starting at the
correlator histories' entry 1, which are followers. The same check passes
on the rebuild of lane-r9 (``signoff run --only rtl``), whose final netlist
differs from lane-r10's in the followers alone: the synthesized netlists
of the two runs are the same file but for the source paths in its
comments. ``equiv``, which compares lane-r10's final netlist with that
synthesized netlist register by register, passes, and the scan shift
simulation of the routed netlist passes both chains. The failure is listed
in ``signoff/pending`` as a fault of the check, and the lane is not signed
off.

6 Not run
=========

* The four-state reset simulation and the full-netlist rate switch on
  lane-r10's netlist, and flat timing with a top built against it.
* ``make signoff`` from a clean checkout.
