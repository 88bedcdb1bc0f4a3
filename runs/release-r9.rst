.. ============================================================================
.. release-r9.rst  Release runs of lane-r9 and top-r8
.. ============================================================================

==========================================
Release runs of lane-r9 and top-r8
==========================================

``signoff run --release`` was run at both levels on the databases of
release 1.0: lane-r9 in every lane, and top-r8 after the flavour-swap ECO
stage, whose GDS was merged again with lane-r9's behind the lane's frozen
outline. Under the release bars any open item fails a check. Both levels
end in SIGNOFF PASS.

1 Runs
======

The two runs are listed below. The top ran in a clean clone of the commit,
so that no file being edited in the working checkout could reach its bench
or mutants; the lane ran in the working checkout, whose lane inputs were
those of the commit. The top's run had the machine to itself apart from two
single-core simulations.

==============  ===========  ====  =========  =================================
Level           Commit       -j    Time       Verdict
==============  ===========  ====  =========  =================================
lane (lane-r9)  ``6d03119``  8     23 min     SIGNOFF PASS, 28 checks
top (top-r8)    ``6d03119``  12    40 min     SIGNOFF PASS, 30 checks
==============  ===========  ====  =========  =================================

Checks with nothing to judge were frozen, rebuilt and faults at both
levels, antenna at both (the kit has no antenna rules), and macros and
levels at the lane.

2 Lane
======

The lane's figures equal those of its full run (``runs/lane-r9.rst``). The
table gives the main ones.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        54 of 54 items; setup +9.7 ps (wide, SS), hold +2.6 ps (FF)
ir           0.61% VDD, 0.57% VSS, fed at the top's M6 to M7 vias (limit
             0.75%)
power        23.25 mW (workload, wide, TT)
drc          258 rules on 36 of the lane's 117 windows, no violation
lvs          7 of 7 items, 41,552 nets, no short or open
bench        17 of 17 runs
coverage     97.03% of lines, 94.84% of branches
mutants      29 of 30 and 18 of 20 (one more proved equivalent); survivors
             3, 99 and 110, unreachable (``runs/lane-r9.rst``)
===========  ===================================================================

3 Top
=====

Every check that had something to judge passed, ``levels`` among them on
the lane's release run. The table gives the main figures.

===========  ===================================================================
Check        Result
===========  ===================================================================
slack        63 of 63 items; setup +5.2 ps wide, +84.3 ps narrow, +152.0 ps
             shift at SS; hold +0.7 ps at FF, +21.8 ps at SS, every mode
electrical   19 of 19 items
clocks       21 of 21 items
sdc          32 of 32 items
drc          258 rules on 279 of the die's 1,394 windows, no violation;
             every wire, via, pin and cell of the database in the GDS
lvs          7 of 7 items, 36,182 nets, no short or open
ir           1.22% VDD at ``u_lane7``, 1.06% VSS at ``u_lane0`` (pad model,
             limit 2.25%)
power        248.9 mW, each lane at the 23.25 mW of its own run
bench        18 of 18 runs
coverage     93.37% of lines, 90.93% of branches
mutants      27 of 30 (at least 26) and 15 of 20 in control logic (at
             least 14)
===========  ===================================================================

The figures agree with runs/signoff.csv within the record check's 2%
(the top's power was recorded at 244.4 mW with lane-r8). Eight mutants
survived the top's bench. Three are those of the release run of top-r8
(packer bit 77 in ``u_lane6``, the test-clock gate of ``u_lane4``, table
2's initialization reject), read there as unreachable from specified
inputs. Five lie in the lane's pilot-flag and pilot-window logic of single
probes: ``stored_known`` stuck at 1 (10), the window-edge carry (91),
``selected_sum != 0`` stuck at 1 (93), ``finished`` stuck at 0 in the
flag's output select (95) and ``start`` stuck at 1 in the count enable
(105). The lane's own bench catches such faults in the lane's run; the top
bench had no check for them at this commit.

The mutants check's second Yosys job was ended by the kernel (exit -9)
again, so no survivor was tried for equivalence, and the check passed on
the caught counts alone. When read during the check, its two Yosys jobs
held 15.5 GB and 13.4 GB, and the machine had 44 of its 47 GB in use.

4 Project reports
=================

The project's own reports were run on the same databases, flat timing and
the clock report with the netlists and parasitics of the two release
runs. All pass but flat timing, which fails 2 of its 66 limits.

==================  ===========================================================
Report              Result
==================  ===========================================================
flat-sta            64 of 66 limits; setup +5.2 ps (wide, slow); hold -2.7 ps
                    (narrow, fast) and -5.0 ps (shift, fast) fail
clock-report        lane 42 of 42, block 48 of 48 limits; insertion 540.9 ps
                    wide and 542.1 ps narrow, skew 37.2 ps in a lane, 85.1 ps
                    and 93.7 ps across the block (slow)
vt-share            SLVT 24.68% of the lane, 31.23% of the top, 25.29% of the
                    block
channels            pass
rate-switch-gl      14.13 clk_narrow cycles at worst, 270 reports and 260
                    commands checked, none lost; time base 4.13 to 6.45 tu
                    lost per switch to narrow, 1.52 to 2.81 tu to wide
scan-shift-lane     6,555 of 6,555 scan flops on chains, pass
scan-shift-top      57,203 of 57,203 scan flops on 18 chains, pass
reset-xsim          lane RTL, top RTL, lane netlist and top netlist pass
handoff             views of both levels written, clock reports pass
==================  ===========================================================

The hold misses of flat timing run from lane 3's packer into the merge
buffer at the fast corner: in narrow mode ``rpt_data[90]`` (-2.7 ps) and
``rpt_data[88]`` (-0.4 ps), in shift mode on ``tclk`` the same two (-5.0 ps
and -2.7 ps). The worst narrow one reads::

    Startpoint: u_lane3/u_packer/rpt_data[90]$_DFFE_PP_
    Endpoint: u_merge/buffer[0][423]$_DFFE_PP_
      274.0 ^ u_lane3/u_packer/rpt_data[90]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      305.7 ^ u_lane3/u_packer/rpt_data[90]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      324.9 v u_lane3/output233/Y (BUFx2_ASAP7_75t_L)
      336.5 v u_merge/_7016_/Y (AND3x1_ASAP7_75t_R)
      348.5 v u_merge/_7017_/Y (AO21x1_ASAP7_75t_R)
      348.5   data arrival time
      351.2   data required time
       -2.7   slack (VIOLATED)

Sign-off times this path through the lane's fast view, where it reads
+6.3 ps in narrow and +4.1 ps in shift mode. Top-r8 was routed and
repaired against lane-r8's views, and flat timing with lane-r8 passed 66
of 66 limits, so lane-r9's report outputs reach the merge buffer a few ps
earlier than the top allowed for. Both cells after the lane are already of
the slowest flavour, so the flavour-swap stage cannot mend them; a delay
cell needs new wires.

Flat timing also lists slews over the cells' 320 ps at lane configuration
inputs, which none of its limits judges: 106 pins at the slow corner, up
to 564 ps at ``u_lane7/hold5339/A`` (``cfg_spacing[4]``), 58 at the typical
and 51 at the fast corner. One top buffer (``max_cap853``, BUFx16f) drives
``cfg_spacing[4]`` to four lanes. The lane's view has no slew limit on its
inputs, so neither the top flow's repair nor sign-off's electrical check
saw them; flat timing of top-r8 with lane-r8 lists the same pins (562 ps
at worst).

5 Not run
=========

* ``make signoff`` from a clean checkout, which rebuilds both levels from
  synthesis, was not run at this commit.
* The back-annotated scan simulation of review finding RC1 was not run.

6 Top bench after the release
=============================

The case ``flag_lanes`` (plan 7.2) was added to the top bench's run
``narrow_pilots`` after the release. On every lane one probe sends short
16APSK with pilots 1% short of S = 2, whose length only a flag read as
pilots gives, and the other short 32APSK with pilots whose PLS code is
never valid, whose length only a flag left unknown gives. Each survivor was
reproduced on its one instance in a copy of the RTL, switched on by its
hierarchical name, and the run was read with and without it.

========  =================================================================
Survivor  Result
========  =================================================================
10        caught: ``flag_lanes: command 3 never sent`` (probe 6 reads plain
          and reports k = 14)
93        caught: the same line
105       caught: ``flag_lanes: command 12 never sent`` (probe 2's flag stays
          unknown and it reports k = 12)
91        cannot change an output: the mutated ``edge_remainder`` is
          written only in the last division step, and the register is
          cleared at the next step or the next start before it is read
          (``bsd_pilot_est.sv``, lines 257 to 267 and 400 to 437)
95        cannot change an output: the flag is read only when a search
          starts, and a count that finishes in that cycle belongs to a
          stored peak at most about 450 tu earlier, far below the shortest
          length in tolerance (12,488 tu), so no length is found either way
========  =================================================================

All twelve top bench runs pass on the RTL with the case (``signoff run
--only design,bench``), and ``narrow_pilots`` went from about 3 s to
4.5 s. The top's mutants check, run with the case at ``5c2689e``
(``--only bench,coverage,mutants``, the same draw), caught 28 of 30 and 17
of 20; survivors 8, 17, 91, 95 and 104 remain, and its second Yosys job was
again ended by the kernel. Coverage stayed at 93.37% of lines and 90.93% of
branches.

