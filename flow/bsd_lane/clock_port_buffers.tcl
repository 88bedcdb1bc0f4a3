# ============================================================================
# clock_port_buffers.tcl  Buffers between the raw clock pins and sequencers
# ============================================================================

# The tree hook leaves the raw clocks without buffers, so the mux gates see
# the pins directly, and so would the sequencer flops on clk_wide and
# clk_narrow. Each clock gets one buffer for its flops here, before global
# routing. The gates stay on the pins, so the registers behind the mux keep
# their clock arrival. The flops meet the sample domain only through
# synchronizers.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Only the new buffers may move in legalization
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

foreach port {clk_wide clk_narrow} {
  set net   [[$block findBTerm $port] getNet]
  set flops {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst        [$iterm getInst]
    set inst_master [$inst getMaster]
    if {![$inst_master isSequential] || [string match ICG* [$inst_master getName]]} continue
    lappend flops $iterm
    set x [expr {$x + [lindex [$inst getLocation] 0]}]
    set y [expr {$y + [lindex [$inst getLocation] 1]}]
  }
  if {![llength $flops]} continue

  set buffer   [odb::dbInst_create $block $master ${port}_seq_buf]
  set flop_net [odb::dbNet_create $block ${port}_seq]
  $flop_net setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $flop_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $flop_net
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  puts "Clock port buffers: $port drives [llength $flops] flops over [$buffer getName]"
}

global_connect
detailed_placement
check_placement -verbose
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
