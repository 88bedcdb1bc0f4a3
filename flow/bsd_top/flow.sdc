# ============================================================================
# flow.sdc  Top-level constraints for implementation
# ============================================================================

# One set for every stage of the flow, covering the wide and narrow modes
# together. Both functional clocks pass the muxes, so every register is
# timed once on each, and test_mode and scan_en are left free, so shift
# paths get hold repair in the same trees.
# Times in ps and loads in fF, as in the ASAP7 libraries. The lanes are
# hardened blocks timed by their views.
source /opt/signoff/sdc.tcl

# Given pin of every lane
proc lane_pins {pin} {
  return [get_pins -of_objects [get_cells -filter "ref_name == bsd_lane" *] -filter "name == $pin"]
}

# Reference registers of the port budgets. Every budget counts from one
# named register of its clock's tree, so the flow, the timing looks and
# sign-off read the same reference in every session. Each was the register
# nearest its tree's mean arrival at the slow corner of top-r7.
set sample_reference {u_slot/record_2[5]$_DFF_P_/CLK}
set bus_reference    {u_apb/apb_wdata[54]$_SDFFE_PP0P_/CLK}

# A named register stands a few ps off its tree's mean, against which the
# specification's budgets count (top-r8: 2.8 ps for pclk at SS). Every
# budget is widened by this allowance on both sides, so it holds against
# the mean wherever the reference stands within the allowance.
set reference_allowance 5

# -clock CLOCK before the tree, with -reference_pin REGISTER once it is
# built. The reference's arrival counts only on a propagated clock.
proc budget_clock {clock register} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set pin [get_pins $register]
  if {![llength $pin]} {
    error "reference register $register not found"
  }
  return [list -clock $clock -reference_pin $pin]
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_wide   -period 888.889  [get_ports clk_wide]
create_clock -name clk_narrow -period 1333.333 [get_ports clk_narrow]
create_clock -name pclk       -period 10000    [get_ports pclk]
create_clock -name tclk       -period 10000    [get_ports tclk]

set_clock_uncertainty -setup 25  [get_clocks clk_wide]
set_clock_uncertainty -setup 40  [get_clocks clk_narrow]
set_clock_uncertainty -setup 300 [get_clocks {pclk tclk}]
set_clock_uncertainty -hold  10  [get_clocks {clk_wide clk_narrow pclk tclk}]

# Break-before-make at every mux: one of its gates is open at a time, so no
# path runs between the three clocks. The muxes' own crossings between the
# raw clocks are bounded in the modes' constraints, which sign-off reads.
# Within clk_narrow this keeps the narrow mode's paths, such as narrow_en on
# the raw clock into clk_ack behind the tree, in hold repair.
set_clock_groups -physically_exclusive \
  -group [get_clocks clk_wide] -group [get_clocks clk_narrow] -group [get_clocks tclk]

# test_mode selects either pclk or tclk at the APB clock's test gate
set_clock_groups -logically_exclusive -group [get_clocks pclk] -group [get_clocks tclk]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their own delays are derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The lanes' views carry no slew limit on their inputs, so repair left the
# configuration nets to four lanes at up to 616 ps there. The cells' own
# 320 ps is set on the whole design, which holds the lane pins to it too.
set_max_transition 320 [current_design]

# ============================================================================
# Probes and retune port
# ============================================================================

# Budgets as derived in the wide-mode constraints, the same in ps against
# either clock
foreach clock {clk_wide clk_narrow} {
  set sample [list {*}[budget_clock $clock $sample_reference] -add_delay]

  set probes [get_ports {probe_valid[*] probe_i[*] probe_q[*]}]
  set_input_delay {*}$sample -max [expr {400 + $reference_allowance}] $probes
  set_input_delay {*}$sample -min [expr {-$reference_allowance}]   $probes

  # rate_mode goes to the channelizer with the retune commands
  set retune_outputs [get_ports {rt_valid rt_cmd[*] rate_mode}]
  set_output_delay {*}$sample -max [expr {440 + $reference_allowance}] $retune_outputs
  set_output_delay {*}$sample -min [expr {-$reference_allowance}]   $retune_outputs

  set_input_delay {*}$sample -max [expr {480 + $reference_allowance}] [get_ports rt_ready]
  set_input_delay {*}$sample -min [expr {-$reference_allowance}]   [get_ports rt_ready]
}

# ============================================================================
# APB
# ============================================================================

set bus [budget_clock pclk $bus_reference]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$bus -max [expr {5000 + $reference_allowance}] $apb_inputs
set_input_delay {*}$bus -min [expr {-$reference_allowance}]    $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$bus -max [expr {5000 + $reference_allowance}] $apb_outputs
set_output_delay {*}$bus -min [expr {-$reference_allowance}]    $apb_outputs

# ============================================================================
# Asynchronous ports and crossings
# ============================================================================

set crossing_bound 888.889

# rst_n, rate_sel and presetn are asynchronous and reach only synchronizers,
# asynchronous clears and the gating of the link and retune valids.
# Bounded to one clk_wide period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n rate_sel presetn}] $crossing_bound
set_false_path -hold -from [get_ports {rst_n rate_sel presetn}]

# rst_n gates rt_valid and presetn gates pready, so each falls at once when
# its reset is asserted. These port-to-port paths carry the output budget
# as well, so each gets one period of its receiving clock on top of it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports rt_valid] [expr {888.889 + 440}]
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready] [expr {10000 + 5000}]

# test_mode is static while the clocks run, and it reaches the enables of
# gates on all four clocks. Bounded to one clk_wide period.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] $crossing_bound
set_false_path -hold -from [get_ports test_mode]

# Every lane synchronizes rst_n and clk_sel inside its mux. Bounded to one
# clk_wide period at the lane pins.
set_max_delay -ignore_clock_latency -to [lane_pins rst_n] $crossing_bound
set_false_path -hold -to [lane_pins rst_n]
set_max_delay -ignore_clock_latency -to [lane_pins clk_sel] $crossing_bound
set_false_path -hold -to [lane_pins clk_sel]

# Every lane's clk_ack is read in the sample clock by the rate controller,
# masked until the top's own mux runs the new clock, so it is timed as a
# register path from the lane pins like rpt_valid.

# Configuration, table and status handshakes between pclk and the sample
# clock pass request and acknowledge through two-flop synchronizers, and
# the data they qualify is held until answered. Bounded to one clk_wide period.
foreach clock {clk_wide clk_narrow} {
  set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks $clock] $crossing_bound
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks $clock]
  set_max_delay -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks pclk] $crossing_bound
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks pclk]
}

# ============================================================================
# Test ports
# ============================================================================

set shift [budget_clock tclk $sample_reference]

set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$shift -max [expr {3000 + $reference_allowance}] $test_inputs
set_input_delay  {*}$shift -min [expr {-$reference_allowance}]    $test_inputs
set_output_delay {*}$shift -max [expr {3000 + $reference_allowance}] [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min [expr {-$reference_allowance}]    [get_ports {scan_out[*]}]
