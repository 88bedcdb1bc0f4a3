.. ============================================================================
.. interface.rst  Ports, registers and request ordering
.. ============================================================================

=========================================
Band-Scan Detector: Interface Description
=========================================

1 Top ports
===========

The ports of ``bsd_top`` are listed below. Probe p uses bits [8p+7:8p] of
``probe_i`` and ``probe_q``.

==================  =====  =====  ==============  ============================
Port                Dir    Width  Clock           Edge
==================  =====  =====  ==============  ============================
``clk_wide``        in     1                      south, west end
``clk_narrow``      in     1                      south, west end
``tclk``            in     1                      south, west end
``probe_valid``     in     16     sample          south, in lane order
``probe_i``         in     128    sample          south, in lane order
``probe_q``         in     128    sample          south, in lane order
``rt_valid``        out    1      sample          south, east end
``rt_cmd``          out    64     sample          south, east end
``rt_ready``        in     1      sample          south, east end
``pclk``            in     1                      east
``presetn``         in     1      pclk (async)    east
``psel``            in     1      pclk            east
``penable``         in     1      pclk            east
``pwrite``          in     1      pclk            east
``paddr``           in     8      pclk            east
``pwdata``          in     32     pclk            east
``prdata``          out    32     pclk            east
``pready``          out    1      pclk            east
``pslverr``         out    1      pclk            east
``rst_n``           in     1      async           west
``rate_sel``        in     1      async           west
``rate_mode``       out    1      sample          west
``test_mode``       in     1      static          west
``scan_en``         in     1      tclk            west
``scan_in``         in     18     tclk            west
``scan_out``        out    18     tclk            west
==================  =====  =====  ==============  ============================

The sample clock is ``clk_wide`` in wide mode and ``clk_narrow`` in narrow
mode. ``rt_cmd`` is the 64-bit record of the plan's record format.

2 Lane ports
============

The ports of ``bsd_lane`` are listed below. All lie on the edge that faces the
top's strip. H is ``NUM_HYP``.

===================  =====  =====  =============================================
Port                 Dir    Width  Meaning
===================  =====  =====  =============================================
``clk_wide``         in     1      raw clock
``clk_narrow``       in     1      raw clock
``tclk``             in     1      raw clock
``rst_n``            in     1      sample-domain reset, asynchronous
``clk_sel``          in     1      0 wide, 1 narrow, from the top
``clk_ack``          out    1      selection running in the lane's mux
``probe_valid``      in     2      probe n valid
``probe_i``          in     16     probe n at [8n+7:8n]
``probe_q``          in     16     probe n at [8n+7:8n]
``rpt_valid``        out    1      report valid
``rpt_ready``        in     1      report ready
``rpt_data``         out    111    report, plan section 4.8
``time_now``         in     32     time base, tu
``cfg_rate_mode``    in     1      rate mode, 0 wide, 1 narrow
``cfg_enable``       in     2      probe n enabled
``cfg_spacing``      in     3 H    spacing of hypothesis h at [3h+2:3h]
``cfg_threshold``    in     4      threshold factor T
``cfg_record``       in     16     record number of probe n at [8n+7:8n]
``cfg_center``       in     32     center of probe n at [16n+15:16n]
``test_mode``        in     1      scan test
``scan_en``          in     1      scan shift enable
``scan_in``          in     2      chain inputs
``scan_out``         out    2      chain outputs
===================  =====  =====  =============================================

A spacing outside 2 to 6 reads as 2. A disabled probe's samples are ignored,
and its chain stays idle.

3 Link
======

A report moves from a lane to the top in a cycle where ``rpt_valid`` and
``rpt_ready`` are both high at the lane's pins. ``rpt_valid`` and
``rpt_data`` hold until that cycle. The top drives ``rpt_ready`` from a
flip-flop that does not depend on that cycle's ``rpt_valid``. Every report is
taken exactly once, also when ``rpt_ready`` falls for a rate switch.

The retune port follows the same rule: a command moves in a cycle where
``rt_valid`` and ``rt_ready`` are both high. During a rate switch ``rt_valid``
is held low from the cycle after the links close until the cycle after they
reopen, and the command stays in the output register. The channelizer must
hold ``rt_ready`` low from before its own clock changes until ``rate_mode``
matches its new rate.

4 Registers
===========

The registers are 32 bits wide at byte offsets of ``paddr``. Accesses to an
unmapped offset complete with PSLVERR and no effect. Writes to read-only
registers complete with PSLVERR. The registers are listed below.

=======  ================  ====  ================================================
Offset   Name              Type  Fields
=======  ================  ====  ================================================
0x00     ``ID``            RO    0x42534431
0x04     ``STATUS``        RO    [0] ready, [4:1] commit busy per input,
                                 [5] rate_mode, [6] update busy
0x08     ``CFG_UPDATE``    RW    write 1 to [0] sends the staged configuration;
                                 reads [0] busy
0x0C     ``COMMIT``        RW    write 1 to [j] commits input j; reads busy bits
0x10     ``SPACING``       RW    [3h+2:3h] spacing of hypothesis h (default 2
                                 and 3 for h = 0 and 1)
0x14     ``THRESHOLD``     RW    [3:0] T (default 15)
0x18     ``RETUNE_LEAD``   RW    [15:0] lead, tu (default 256)
0x1C     ``ROLLOFF``       RW    [3j+2:3j] roll-off code of input j (default 0)
0x40+4p  ``PROBE[p]``      RW    [0] enable, [15:8] record, [31:16] center;
                                 p = 0 to 15 (default 0)
0x80     ``TBL_CTRL``      RW    [7:0] index, [9:8] input, [12] table (0 active,
                                 1 shadow) (default 0)
0x84     ``TBL_WDATA_LO``  RW    bits [31:0] of the record to write (default 0)
0x88     ``TBL_WDATA_HI``  RW    bits [63:32] of the record to write (default 0)
0x8C     ``TBL_CMD``       WO    write: [0] = 0 read, 1 write; the transfer
                                 waits until the access is done
0x90     ``TBL_RDATA_LO``  RO    bits [31:0] of the last record read (default 0)
0x94     ``TBL_RDATA_HI``  RO    bits [63:32] of the last record read (default
                                 0)
=======  ================  ====  ================================================

Bits not listed read 0 and ignore writes. The staged registers are
``SPACING``, ``THRESHOLD``, ``RETUNE_LEAD``, ``ROLLOFF`` and ``PROBE[p]``;
they take effect only through ``CFG_UPDATE``. After ``presetn`` the window
registers (``TBL_CTRL``, ``TBL_WDATA_LO``, ``TBL_WDATA_HI``) take their
defaults once the access that they serve has ended.

``STATUS.ready`` is high when the pclk-domain copy of ``rst_n`` is released and
table initialization has ended. A write to ``COMMIT``, ``TBL_CMD`` or
``CFG_UPDATE`` while ``STATUS.ready`` is low completes with PSLVERR and no
effect. A ``TBL_CMD`` write to the active table completes with PSLVERR and no
effect, so every change to the plan goes through the shadow table and a commit.
A write to ``CFG_UPDATE`` while an update is busy completes with PSLVERR. Writes
to the staged registers while an update is busy complete with PSLVERR and no
effect, so the data being copied never changes. ``CFG_UPDATE`` reads busy from
the write until the answer of the sample domain has returned, about five pclk
cycles while the sample clock runs, and longer while a rate switch stops it. A
write of 0 to ``COMMIT`` or ``CFG_UPDATE`` requests nothing and completes OKAY,
unless it is refused as above. A ``TBL_CMD`` or ``COMMIT`` transfer completes
only on the answer to its own request: after ``presetn`` it first waits until
an access that ``presetn`` cut has ended.

Further rules of the register interface are listed below.

* A read of ``TBL_CMD`` or an access at an offset that is not a multiple of 4
  completes with PSLVERR.
* ``SPACING`` fields above ``NUM_HYP`` read 0.
* Writes to ``TBL_CTRL``, ``TBL_WDATA_LO`` and ``TBL_WDATA_HI`` wait on
  ``pready`` while a table access is crossing, so the data of an access never
  changes under it.
* ``COMMIT`` completes once the sample domain has taken the request, not at the
  swap. ``STATUS`` and ``COMMIT`` show busy from the write until the swap and
  the copy have ended.
* ``rst_n`` returns the sample-domain copy of the configuration to the
  defaults, so software must write ``CFG_UPDATE`` again after it.
* A power-on reset must assert both ``rst_n`` and ``presetn``.

5 Requests that meet
====================

5.1 One SRAM
------------

Each table controller serves four requesters. Each cycle, each SRAM grants at
most one of them, by the priorities below.

==============  ==========================  ==========================  ========
Requester       Active SRAM                 Shadow SRAM                 Priority
==============  ==========================  ==========================  ========
initialization  write 0 to every address    write 0 to every address    1
scheduler       read                        never                       2
report          never                       write                       2
copy            read (first cycle)          write (next cycle)          3
APB             read                        read or write               4
==============  ==========================  ==========================  ========

The outcomes where requests meet are given below.

==========================================  =====================================
Case                                        Outcome
==========================================  =====================================
report write and copy write, same address   report written, copy skips it
report write and copy write, other address  report written, copy write retried
                                            next cycle
report write, then copy reaches address     copy skips it (written since swap)
APB write to shadow during copy             waits for a free cycle, then
                                            written; copy skips that address
APB read of shadow during copy              returns the shadow word at the grant
                                            cycle, before or after its copy
APB read of active table                    waits while the scheduler reads
commit while copy runs                      waits until the copy ends, then
                                            swaps; ``COMMIT`` reads busy
two commits before the first swaps          one swap
commit in the cycle of a report write       the write lands in the old shadow;
                                            that record is then copied over
                                            from the new active table unless
                                            it was written after the swap
scheduler read in the cycle of a swap       completes on the old active table
==========================================  =====================================

A swap happens in a cycle with no copy running. The mask of written records is
cleared at the swap. APB table accesses wait while a commit is pending, so an
access issued after a commit sees the swapped tables. A commit that arrives in
the cycle of a swap merges into it. A copy write refused because of a report
write is retried by reading its record again. An APB read of the active table
also waits while the copy reads it.

5.2 Merge
---------

Reports that reach the merge in one cycle are passed on in round-robin order,
starting after the last lane served. Two reports of one lane keep their order.
Reports of different lanes to one record are written in the order passed on, so
the last passed on remains.

5.3 Scheduler
-------------

Entries that are due in the same cycle are sent in the order in which the
pointer visits them. The output holds up to three commands, and a due entry
that cannot be issued holds the pointer. Sixteen entries due together are all
taken within 48 cycles of their due time while ``rt_ready`` stays high. A
report that arrives in the cycle in which its probe's due entry would be
removed cancels the removal and replaces the entry, so only its own command
is sent. A report for a probe whose entry is still waiting replaces that
entry, so only the latest command of a probe is sent.

5.4 APB during a sample-domain reset
------------------------------------

While ``rst_n`` is asserted, and until table initialization ends, registers of
the pclk domain are read and written as usual, and every access that needs the
sample domain (``COMMIT``, ``TBL_CMD``, ``CFG_UPDATE``) completes with
PSLVERR. An access that waits for the sample domain when ``rst_n`` is asserted
completes with PSLVERR within four pclk cycles, or, when it waits for an access
that ``presetn`` cut, within six while the sample clock runs. A table read
abandoned under ``rst_n`` leaves ``TBL_RDATA`` unchanged; after ``presetn``
``TBL_RDATA`` reads 0 until the next read.
