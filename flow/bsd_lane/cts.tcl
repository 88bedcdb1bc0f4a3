# ============================================================================
# cts.tcl  Tree roots behind the lane's clock mux
# ============================================================================

# ORFS sources this file inside a procedure, so the names that the
# procedures below share are global.
global gate_clocks mux_name net_depth

set block [ord::get_db_block]

source [file join [file dirname [info script]] .. common cts_wire.tcl]

# ============================================================================
# Mux output
# ============================================================================

# The mux's gates take the raw clocks straight from the lane's pins, and
# their OR drives the sample clock. The raw clocks get no tree of their own.
# The builder would otherwise put two buffers (about 45 ps) ahead of each
# gate and delay the sequencer's flops to the arrival of the registers
# behind the mux.
set mux_nets  {}
set mux_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set raw [[$inst findITerm CLK] getNet]
  if {$raw eq "NULL" || ![llength [$raw getBTerms]]} continue
  lappend mux_gates $inst
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "mux gate [$inst getName] drives nothing"
  }
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match OR* [[$load getMaster] getName]]} continue
    set net [[$load findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "clock mux OR [$load getName] drives nothing"
    }
    if {[lsearch -exact $mux_nets $net] < 0} {
      lappend mux_nets $net
    }
  }
}
if {[llength $mux_nets] != 1} {
  error "expected one clock mux output, found [llength $mux_nets]"
}
set mux_net  [lindex $mux_nets 0]
set mux_name [$mux_net getName]

# ============================================================================
# Gates behind the mux
# ============================================================================

# The builder would put these gates on a macro tree of their own, add a
# buffer to fork the register tree, and then pad the register tree with
# delay buffers until it matches the gated trees, about 85 ps in all at the
# slow corner. The gates leave the mux net here, each gated net becomes a
# root of its own, and the gates rejoin the register tree once it is built.
set gate_clocks {}
set roots [list [$mux_net getName]]
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  lappend gate_clocks $iterm
  lappend roots [$gated getName]
}
foreach iterm $gate_clocks {
  $iterm disconnect
}

# ============================================================================
# Clock cells to SLVT
# ============================================================================

# The mux's gates and OR and the gates behind it are in series with every
# register, so they take the SLVT twin, as the tree's buffers do. The twin
# has the same footprint, so no legalization follows.
set db [ord::get_db]
set clock_cells $mux_gates
foreach iterm [$mux_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend clock_cells [$iterm getInst]
  }
}
foreach iterm $gate_clocks {
  lappend clock_cells [$iterm getInst]
}
set swapped 0
foreach inst $clock_cells {
  set name [[$inst getMaster] getName]
  if {![regexp {^((ICG|OR)[0-9]*x[0-9]+_ASAP7_75t)_L$} $name -> stem]} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} {
    error "no SLVT twin of $name"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "Clock gates and OR to SLVT: $swapped"

# ============================================================================
# Gates back on the tree
# ============================================================================

# Buffer stages from a tree net down to its registers. The builder's dummy
# loads drive no net and count for nothing.
proc tree_depth {net} {
  global net_depth
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set depth [expr {max($depth, 1 + [tree_depth $output])}]
  }
  dict set net_depth $net $depth
  return $depth
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

# Each gate rejoins the net of the register tree that leaves as many stages
# below it as the gate and its own tree take, the nearest such net where
# there are several. A gate deeper than the whole register tree goes on the
# mux net itself. The gate then moves next to that net's driver, so the
# long wire to its own tree hangs on the gate alone and not on the OR or
# the root buffer that the whole register tree waits for.
proc join_gates {command code result operation} {
  global gate_clocks mux_name net_depth
  if {$code != 0} return

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set mux_net [$block findNet $mux_name]
  set net_depth [dict create]
  set mux_depth [tree_depth $mux_net]
  set register_nets $net_depth

  puts "Clock gates on the register tree (mux net depth $mux_depth)"
  puts [format "  %-40s %5s  %-36s %5s %9s" gate depth "tree net" depth distance]
  foreach iterm $gate_clocks {
    set inst  [$iterm getInst]
    set gated [[$inst findITerm GCLK] getNet]
    set gated_depth [tree_depth $gated]
    set target [expr {min($gated_depth + 1, $mux_depth)}]
    lassign [centre $inst] gate_x gate_y

    lassign [driver_centre $mux_net] x y
    set best $mux_net
    set best_key [list [expr {$mux_depth - $target}] [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    dict for {net depth} $register_nets {
      if {$net eq $mux_net} continue
      set point [driver_centre $net]
      if {![llength $point]} continue
      lassign $point x y
      set key [list [expr {abs($depth - $target)}] [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {[lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $net
        set best_key $key
      }
    }
    $iterm connect $best
    lassign [driver_centre $best] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "  %-40s %5d  %-36s %5d %6.1f um" [$inst getName] $gated_depth [$best getName] \
      [dict get $register_nets $best] [expr {double([lindex $best_key 1]) / $dbu}]]
  }
}

# The stock step calls the tree builder between this hook and the next,
# and the gates must be clocked before timing repair, so they rejoin when
# the builder returns.
trace add execution ::clock_tree_synthesis leave join_gates

# ============================================================================
# Tree builder arguments
# ============================================================================

# CTS_ARGS replaces the stock arguments, so those in use are repeated.
set arguments [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $roots]]
foreach {variable flag} {
  CTS_BUF_DISTANCE     -distance_between_buffers
  CTS_CLUSTER_SIZE     -sink_clustering_size
  CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
  CTS_BUF_LIST         -buf_list
  CTS_LIB_NAME         -library
} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend arguments $flag $::env($variable)
  }
}
set ::env(CTS_ARGS) $arguments

puts "Tree roots: [join $roots {, }]"
puts "Clock gates held off the mux net: [llength $gate_clocks]"
