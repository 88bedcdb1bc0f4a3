# ============================================================================
# clock_port_eco.tcl  Buffers between the raw clock pins and the sequencers
# ============================================================================

# The tree hook leaves the raw clocks without buffers, so the mux gates see
# the pins directly. The sequencer flops on clk_wide and clk_narrow then
# also sat on the pins with no buffer between. This stage gives them one
# buffer per clock on the routed database. The gates stay on the pins, so
# the registers behind the mux keep their clock arrival. The flops meet the
# sample domain only through synchronizers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# A clock gate is sequential too, but stays on the pin
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Ports whose pin net reaches a flop; a second pass finds none and stops
set ports {}
foreach port {clk_wide clk_narrow} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[is_flop [$iterm getInst]]} {
      lappend ports $port
      break
    }
  }
}
if {![llength $ports]} {
  puts "Clock port ECO: clk_wide and clk_narrow reach no flop, nothing to do"
  exit
}

# ============================================================================
# Edits
# ============================================================================

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# Only the new buffers may move in legalization, so the routed cells keep
# their pins under their wires.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

foreach port $ports {
  set net   [[$block findBTerm $port] getNet]
  set flops {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_flop $inst]} continue
    lappend flops $iterm
    set x [expr {$x + [lindex [$inst getLocation] 0]}]
    set y [expr {$y + [lindex [$inst getLocation] 1]}]
  }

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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Clock port ECO: $port drives [llength $flops] flops over [$buffer getName]"
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      error "$port still drives [[$iterm getInst] getName] beside its buffer and gate"
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Route and fill
# ============================================================================

global_route -end_incremental

# The router can stop with DRT-1231 on a pin of a net that this stage did
# not touch. That net's wire is then destroyed and the routing run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clock_port_eco_drc.rpt -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set split    [string last / $pin_name]
  set inst     [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin_name, an instance not in the database"
  }
  set iterm    [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net      [$iterm getNet]
  puts "Clock port ECO: no access point at $pin_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [detailed_route_num_drvs]
if {$violations} {
  error "clock port ECO left $violations routing violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
