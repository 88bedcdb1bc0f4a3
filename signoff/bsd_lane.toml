# ============================================================================
# bsd_lane.toml  Sign-off configuration of the probe lane
# ============================================================================

include = ["signoff/bsd_lane.limits.toml", "signoff/bsd_lane.feeds.toml"]
design  = "designs/bsd_lane.json"

[files]
synth = "build/bsd_lane/results/1_2_yosys.v"
odb   = "build/bsd_lane/results/6_final.odb"
gds   = "build/bsd_lane/results/6_final.gds"

# ---- port budgets ---------------------------------------------------------
# The lane's share of each link to the top, as derived in the wide-mode
# constraints. In shift the same budgets count against tclk.

[[timing.port]]
name = ["probe_valid*", "probe_i*", "probe_q*"]
input_ns = [0.015, 0.650]

[[timing.port]]
name = ["time_now*", "cfg_*", "rpt_ready"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rpt_valid", "rpt_data*", "clk_ack"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# ---- modes --------------------------------------------------------------

[[mode]]
name = "wide"
sdc  = ["flow/bsd_lane/wide.sdc"]

[[mode]]
name = "narrow"
sdc  = ["flow/bsd_lane/narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bsd_lane/shift.sdc"]

# ---- structure and inserted logic -----------------------------------------

# The differential stage keeps the four high bits of each 8-bit sample, as
# the specification's front end states, so the four low bits of every
# probe's I and Q are not read.
[[allow]]
what = "unread_input"
names = ["probe_i[0]", "probe_i[1]", "probe_i[2]", "probe_i[3]",
         "probe_i[8]", "probe_i[9]", "probe_i[10]", "probe_i[11]",
         "probe_q[0]", "probe_q[1]", "probe_q[2]", "probe_q[3]",
         "probe_q[8]", "probe_q[9]", "probe_q[10]", "probe_q[11]"]
reason = "samples are cut to four bits before the differential stage"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-out drivers are added in the flow after synthesis"

# ---- crossings ----------------------------------------------------------
# All of them lie inside the clock mux (bsd_clk_mux), whose sequencer keeps
# its written encoding.

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clk_mux.request_at_narrow", "u_clk_mux.request_at_wide"]
gated_by = ["rst_n", "u_clk_mux.wide_en_at_narrow", "u_clk_mux.narrow_en_at_wide"]
reason = "the rate request from the top, taken by one first-stage flop in each raw clock; rst_n turns it into a request for clk_wide, and each side's enable is the AND of this stage and the first stage of the other side's enable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_mux.request_at_narrow", "u_clk_mux.request_at_wide", "u_reset_sync.u_sync.stage1"]
gated_by = ["u_clk_mux.wide_en_at_narrow", "u_clk_mux.narrow_en_at_wide"]
reason = "the raw reset reaches the mux's request synchronizers and the lane's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clk_mux.narrow_en"]
reason = "narrow_en is cleared at once by rst_n so that clk_wide can take over while clk_narrow runs; the narrow gate's latch lets the pulse in progress end at full width"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.wide_en"]
to = ["u_clk_mux.wide_en_at_narrow"]
gated_by = ["u_clk_mux.request_at_narrow"]
reason = "break-before-make handshake: wide_en passes one first-stage flop on clk_narrow before narrow_en"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.narrow_en"]
to = ["u_clk_mux.narrow_en_at_wide"]
gated_by = ["u_clk_mux.request_at_wide"]
reason = "break-before-make handshake: narrow_en passes one first-stage flop on clk_wide before wide_en"

[[crossing]]
scheme = "other"
from = ["u_clk_mux.narrow_en"]
to = ["u_clk_mux.clk_ack"]
reason = "clk_ack samples narrow_en on the mux output, which in wide mode runs only after narrow_en has been low for two clk_wide edges, so narrow_en is steady whenever clk_ack is clocked"
