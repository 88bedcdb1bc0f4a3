# ============================================================================
# bsd_top.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/bsd_top.limits.toml", "signoff/bsd_top.bumps.toml", "signoff/bsd_top.crossings.toml"]
design  = "design.json"

# Eight lanes and eight SRAMs flat: every tool gets three times its time
patience = 3

[files]
synth = "build/bsd_top/results/1_2_yosys.v"
odb   = "build/bsd_top/results/6_final.odb"
gds   = "build/bsd_top/results/6_final.gds"

# ---- port budgets ---------------------------------------------------------
# rate_mode goes to the channelizer with the retune commands. In shift the
# functional ports keep their budgets in ps against tclk, and the tester
# takes 3 ns of each side of the scan ports.

[[timing.port]]
name = ["rate_mode"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["probe_valid*", "probe_i*", "probe_q*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rt_valid", "rt_cmd*"]
modes = ["shift"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["rt_ready"]
modes = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# ---- modes --------------------------------------------------------------

[[mode]]
name = "wide"
sdc  = ["flow/bsd_top/wide.sdc"]

[[mode]]
name = "narrow"
sdc  = ["flow/bsd_top/narrow.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bsd_top/shift.sdc"]

# ---- macros -------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bsd_lane"
lef  = "build/bsd_lane_views/bsd_lane.lef"
gds  = "build/bsd_lane/results/6_final.gds"
lib  = { slow = "build/bsd_lane_views/bsd_lane_slow.lib", typical = "build/bsd_lane_views/bsd_lane_typical.lib", fast = "build/bsd_lane_views/bsd_lane_fast.lib" }

# ---- inserted logic -------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-out drivers are added in the flow after synthesis"

# Yosys maps the eight link buffers of the merge as a memory and packs four
# 111-bit words into each entry, so the netlist's buffer[0] and buffer[1]
# (444 bits each) carry other names than the RTL's eight words, and the
# output register is matched against them. The five low bits of the slot's
# width sum are constant and removed. equiv proves the final netlist against
# the synthesised one.
[[retimed]]
registers = ["u_merge.buffer", "u_merge.out_report", "u_slot.width_sum_2"]
reason = "synthesis packs the merge's link buffers four words to a memory entry and removes constant width-sum bits"

