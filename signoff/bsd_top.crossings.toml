# ============================================================================
# bsd_top.crossings.toml  Clock-domain crossings of the top
# ============================================================================

# ============================================================================
# Synchronizers
# ============================================================================

# rate request
[[crossing]]
scheme   = "synchroniser"
from     = ["rate_sel"]
to       = ["u_rate_ctrl.u_rate_sel_sync.stage1"]
reason   = "the channelizer's rate request enters the sample clock through bsd_sync, and only the second stage is read by the rate controller"

# pclk to sample clock
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.update_request", "u_apb.commit_request", "u_apb.table_request"]
to       = ["u_apb.u_update_request_sync.stage1", "u_apb.u_commit_request_sync.stage1", "u_apb.u_table_request_sync.stage1"]
reason   = "request levels of the four-phase configuration, commit and table handshakes, each through its own two-flop bsd_sync on the sample clock"

# sample clock to pclk
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.update_ack", "u_apb.commit_ack", "u_apb.table_ack"]
to       = ["u_apb.u_update_ack_sync.stage1", "u_apb.u_commit_ack_sync.stage1", "u_apb.u_table_ack_sync.stage1"]
reason   = "acknowledge levels of the three handshakes, each through its own two-flop bsd_sync on pclk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_rate_ctrl.rate_mode", "u_table*.init_busy", "u_table*.commit_busy"]
to       = ["u_apb.u_rate_mode_sync.stage1", "u_apb.u_init_busy_sync.stage1", "u_apb.u_commit_busy_sync.stage1"]
reason   = "status levels read by software, one registered bit per first stage of a two-flop bsd_sync on pclk; commit_busy is registered in the table so no glitch between its terms crosses"

# ============================================================================
# Top clock mux sequencer
# ============================================================================

# The mux is the same bsd_clk_mux as in the lanes, and its entries follow
# the lane's. clk_sel comes from the rate controller on the mux output.

[[crossing]]
scheme   = "synchroniser"
from     = ["u_rate_ctrl.clk_sel"]
to       = ["u_clk_mux.request_at_narrow", "u_clk_mux.request_at_wide"]
gated_by = ["rst_n", "u_clk_mux.wide_en_at_narrow", "u_clk_mux.narrow_en_at_wide"]
reason   = "clk_sel is held until every clk_ack follows it and is taken by one first-stage flop on each raw clock; rst_n turns it into a request for clk_wide, and each side's enable is the AND of this stage and the first stage of the other side's enable"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clk_mux.wide_en"]
to       = ["u_clk_mux.wide_en_at_narrow"]
gated_by = ["u_clk_mux.request_at_narrow"]
reason   = "break-before-make handshake: wide_en passes one first-stage flop on clk_narrow before narrow_en"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clk_mux.narrow_en"]
to       = ["u_clk_mux.narrow_en_at_wide"]
gated_by = ["u_clk_mux.request_at_wide"]
reason   = "break-before-make handshake: narrow_en passes one first-stage flop on clk_wide before wide_en"

[[crossing]]
scheme   = "other"
from     = ["u_clk_mux.narrow_en"]
to       = ["u_clk_mux.clk_ack"]
reason   = "clk_ack samples narrow_en on the mux output, which runs clk_wide only after narrow_en has been low for two clk_wide edges, so narrow_en is steady whenever clk_ack is clocked; after the asynchronous clear by rst_n the output stops for at least two clk_wide edges, so clk_ack settles before it is read"

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme   = "reset"
from     = ["presetn"]
to       = ["u_apb.u_preset_sync.u_sync.stage1"]
reason   = "presetn enters pclk through bsd_reset_sync and acts as a synchronous reset of the APB registers"

[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
to       = ["u_reset_sync.u_sync.stage1", "u_apb.u_sample_rst_sync.u_sync.stage1", "u_clk_mux.request_at_narrow", "u_clk_mux.request_at_wide"]
gated_by = ["u_clk_mux.wide_en_at_narrow", "u_clk_mux.narrow_en_at_wide"]
reason   = "the raw reset reaches the sample-domain reset synchronizer, its pclk copy in the APB block, and the top mux's request synchronizers"

[[crossing]]
scheme   = "other"
from     = ["rst_n"]
to       = ["u_clk_mux.narrow_en"]
reason   = "narrow_en is cleared at once by rst_n so that clk_wide can take over while clk_narrow runs; the narrow gate's latch lets the pulse in progress end at full width, and on release its input is 0 because clk_sel is still cleared"

[[crossing]]
scheme   = "other"
from     = ["rst_n"]
to       = ["u_rate_ctrl.clk_sel"]
reason   = "asynchronous clear of clk_sel to wide; its load enable includes rst_sync_n, which is still low when rst_n rises, so the flop holds 0 across the release"

[[crossing]]
scheme   = "other"
from     = ["rst_n"]
to       = ["u_lane*.rst_n"]
reason   = "each lane takes rst_n into its own mux request synchronizers, its reset synchronizer and the clear of its narrow_en, which the lane's own crossing entries check, and into the gate of its rpt_valid"

[[crossing]]
scheme   = "other"
from     = ["rst_n"]
to       = ["u_lane*.rpt_ready", "u_merge.full", "u_merge.ready", "u_merge.buffer"]
reason   = "rst_n gates rpt_ready in the merge and rpt_valid in every lane, so no report moves once it is asserted; a link register caught by the falling edge can be wrong only for the edges before the synchronized reset, which clears everything it reaches (tables are rewritten by initialization and rt_valid is gated by rst_n too), and on release ready and rpt_valid are still held low by those resets"

# ============================================================================
# Data held by a handshake
# ============================================================================

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.staged_*"]
to       = ["u_cfg.*"]
reason   = "staged fields are locked from the update request until its acknowledge returns, also through presetn; u_cfg copies them only on cfg_update, a one-cycle pulse made from the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.commit_mask"]
to       = ["u_apb.commit_req"]
reason   = "commit_mask is written with the commit request and held until its acknowledge; commit_req takes it only on the first cycle of the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.tbl_input"]
to       = ["u_apb.apb_req", "u_apb.table_wait", "u_apb.table_ack", "u_apb.table_rdata_result", "u_apb.table_error_result"]
reason   = "the table window is locked from the table request until its acknowledge returns; the sample side reads the input select only on the first cycle of the synchronized request and while table_wait follows from it"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.apb_index", "u_apb.apb_wdata", "u_apb.apb_write", "u_apb.apb_shadow"]
to       = ["u_table*.*"]
reason   = "the table window and write flag are locked from the table request until its acknowledge returns; each table acts on them only through apb_pending and its grants, which follow from the synchronized request, and where a mux's default arm passes them to an SRAM's address or data pins, that SRAM's ce_in can only be raised by an APB grant"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.table_rdata_result", "u_apb.table_error_result"]
to       = ["u_apb.tbl_rdata", "u_apb.pslverr"]
reason   = "the result registers are written on the edge that raises table_ack and held until the next request; pclk takes them only in the cycle that the synchronized acknowledge ends the transfer"

# ============================================================================
# Scan
# ============================================================================

[[crossing]]
scheme   = "other"
from     = ["scan_in"]
to       = ["u_lane*.scan_in"]
reason   = "scan_in reaches only the scan inputs of the lanes' first chain flops, which scan_en holds deselected in both functional modes; in shift it is timed against tclk"
