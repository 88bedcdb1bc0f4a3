# ============================================================================
# check_floorplan.tcl  Placed level against its floorplan and scan targets
# ============================================================================

# Runs in openroad through the flow's 'run' target of either level, which
# exports the flow settings, with CHECK_ODB (the placed level) and
# FLOORPLAN_ODB. The lane's standard cells (taps aside) fill at most
# LANE_UTILIZATION of its frozen core at the floorplan, and at most
# LANE_UTILIZATION_ROOM points less, the room kept in the outline for the
# next change of the lane's logic. The top also needs CHANNEL_LIMIT_UM.

set failures {}
set aspect_tolerance      0.05

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

proc cell_area {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $area
}

proc box_area {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Boxes as {x0 y0 x1 y1} in database units
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set level [$block getName]
check {$level eq $::env(DESIGN_NAME)} "database holds $level, the flow is $::env(DESIGN_NAME)"

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]

# ============================================================================
# Outline and utilization
# ============================================================================

set planned_die [$floorplan getDieArea]
check {[$die xMin] == [$planned_die xMin] && [$die yMin] == [$planned_die yMin]
       && [$die xMax] == [$planned_die xMax] && [$die yMax] == [$planned_die yMax]} \
  "die differs from the floorplan's"

set aspect [expr {double([$core dx]) / [$core dy]}]

if {$level eq "bsd_lane"} {
  set planned     $::env(LANE_UTILIZATION)
  set utilization [expr {100 * [cell_area $floorplan] / [box_area [$floorplan getCoreArea] $dbu]}]
  set placed      [expr {100 * [cell_area $block] / [box_area $core $dbu]}]
  set room        $::env(LANE_UTILIZATION_ROOM)
  check {$utilization <= $planned && $utilization >= $planned - $room} \
    [format "utilization at the floorplan %.2f%%, target %s%% at most and %s points of room at most" $utilization $planned $room]
  check {abs($aspect - $::env(LANE_ASPECT)) <= $aspect_tolerance} \
    [format "core aspect %.3f, target %s within %.2f" $aspect $::env(LANE_ASPECT) $aspect_tolerance]
}

# ============================================================================
# Macros of the top
# ============================================================================

# Lane k stands in column k / 2, even lanes in the south row (R0) and odd
# lanes in the north row (MX). Table j's SRAMs face each other across its
# controller column, u_sram_a (MY) west of u_sram_b (R0), in the east half
# of the strip between the rows.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set lanes  [dict create]
set srams  [dict create]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_lane([0-9]+)$} $name -> k]} {
    dict set lanes $k $inst
  } elseif {[regexp {^u_table([0-9]+)[./]u_sram_([ab])[./]} $name -> table side]} {
    dict set srams $table $side $inst
  } else {
    check 0 "macro $name is neither a lane nor a table SRAM"
  }
}

if {$level eq "bsd_lane"} {
  check {[llength $macros] == 0} "macros in the lane: [lmap inst $macros {$inst getName}]"
} else {
  check {[dict size $lanes] > 0 && [dict size $lanes] % 2 == 0} "[dict size $lanes] lanes, expected an even number"
  check {[dict size $srams] > 0} "no table SRAM"
}

if {$level eq "bsd_top" && [dict size $lanes] > 0 && [dict size $lanes] % 2 == 0} {
  set columns [expr {[dict size $lanes] / 2}]

  # Orientation and rows
  foreach k [lsort -integer [dict keys $lanes]] {
    set inst [dict get $lanes $k]
    set box  [$inst getBBox]
    set name [$inst getName]
    check {[$inst isFixed]} "$name is not fixed"
    if {$k % 2 == 0} {
      check {[$inst getOrient] eq "R0"} "$name in the south row is [$inst getOrient], not R0"
      check {[$box yMin] == [$core yMin]} "$name does not stand on the south core edge"
    } else {
      check {[$inst getOrient] eq "MX"} "$name in the north row is [$inst getOrient], not MX"
      check {[$box yMax] == [$core yMax]} "$name does not stand on the north core edge"
      set partner [dict get $lanes [expr {$k - 1}]]
      check {[$box xMin] == [[$partner getBBox] xMin]} "$name is not in the column of [$partner getName]"
    }
    if {$k >= 2} {
      set west [dict get $lanes [expr {$k - 2}]]
      check {[[$west getBBox] xMax] < [$box xMin]} "$name is not east of [$west getName]"
    }
  }
  set south_lanes [lmap k [lsort -integer [dict keys $lanes]] {expr {$k % 2 ? [continue] : [dict get $lanes $k]}}]
  set north_lanes [lmap k [lsort -integer [dict keys $lanes]] {expr {$k % 2 ? [dict get $lanes $k] : [continue]}}]
  set strip_y0 [tcl::mathfunc::max {*}[lmap inst $south_lanes {[$inst getBBox] yMax}]]
  set strip_y1 [tcl::mathfunc::min {*}[lmap inst $north_lanes {[$inst getBBox] yMin}]]
  set strip_centre [expr {([$core xMin] + [$core xMax]) / 2}]

  foreach table [lsort -integer [dict keys $srams]] {
    check {[dict exists $srams $table a] && [dict exists $srams $table b]} "table $table lacks an SRAM of its pair"
    if {![dict exists $srams $table a] || ![dict exists $srams $table b]} {
      continue
    }
    set west [dict get $srams $table a]
    set east [dict get $srams $table b]
    foreach inst [list $west $east] expected {MY R0} {
      set box [$inst getBBox]
      check {[$inst isFixed]} "[$inst getName] is not fixed"
      check {[$inst getOrient] eq $expected} "[$inst getName] is [$inst getOrient], not $expected"
      check {[$box yMin] >= $strip_y0 && [$box yMax] <= $strip_y1} "[$inst getName] is not inside the strip"
      check {[$box xMin] >= $strip_centre && [$box xMax] <= [$core xMax]} "[$inst getName] is not in the east half of the strip"
    }
    check {[[$west getBBox] xMax] < [[$east getBBox] xMin]} "table $table: u_sram_a is not west of u_sram_b"
  }

  # Same place as in the floorplan
  foreach inst $macros {
    set planned [$floorplan findInst [$inst getName]]
    check {$planned ne "NULL"} "[$inst getName] is not in the floorplan"
    if {$planned ne "NULL"} {
      check {[$planned getLocation] eq [$inst getLocation] && [$planned getOrient] eq [$inst getOrient]} \
        "[$inst getName] moved after the floorplan"
    }
  }

  # Row halos. Rows, and so every legal cell, stop the flow's halo short
  # of each macro.
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  check {$halo_x > 0 && $halo_y > 0} "the flow sets no row halo around macros"
  set halo_boxes [lmap inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
  }]
  set row_overlaps 0
  foreach row [$block getRows] {
    set box [corners [$row getBBox]]
    foreach halo $halo_boxes inst $macros {
      if {[overlaps $box $halo]} {
        incr row_overlaps
        if {$row_overlaps <= 5} {
          check 0 "row [$row getName] runs into the halo of [$inst getName]"
        }
      }
    }
  }
  check {$row_overlaps <= 5} "[expr {$row_overlaps - 5}] more rows in macro halos"

  # Channels. Along each row, every gap between neighbouring lanes and from
  # the end lanes to the die edge is a plain channel, and so is the margin
  # between a lane and the die edge on its outer side, as in the channel
  # report. Each gap in a row must carry a soft blockage over its length,
  # except the one south-east, which stays open for the retune registers.
  set channel_limit [expr {round($::env(CHANNEL_LIMIT_UM) * $dbu)}]
  set soft_boxes [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [corners [$blockage getBBox]] : [continue]}}]
  set channels {}
  foreach row_lanes [list $south_lanes $north_lanes] side {south north} {
    set y0 [[[lindex $row_lanes 0] getBBox] yMin]
    set y1 [[[lindex $row_lanes 0] getBBox] yMax]
    set edges [list [$die xMin]]
    foreach inst $row_lanes {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    lappend edges [$die xMax]
    set gaps [expr {[llength $edges] / 2}]
    for {set i 0} {$i < $gaps} {incr i} {
      set x0 [lindex $edges [expr {2 * $i}]]
      set x1 [lindex $edges [expr {2 * $i + 1}]]
      set name [expr {$i == 0 ? "${side}_west" : ($i == $gaps - 1 ? "${side}_east" : "${side}_$i")}]
      lappend channels [list $name [expr {$x1 - $x0}]]
      set gap [list [expr {max($x0, [$core xMin])}] $y0 [expr {min($x1, [$core xMax])}] $y1]
      set covered 0
      set touched 0
      foreach soft $soft_boxes {
        set covered [expr {$covered || [contains $soft $gap]}]
        set touched [expr {$touched || [overlaps $soft $gap]}]
      }
      if {$name eq "south_east"} {
        check {!$touched} "the south-east channel carries a placement blockage"
      } else {
        check {$covered} "channel $name has no soft blockage over its length"
      }
    }
    foreach inst $row_lanes {
      set box [$inst getBBox]
      set margin [expr {$side eq "south" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
      lappend channels [list "[$inst getName]_$side" $margin]
    }
  }
  foreach channel $channels {
    lassign $channel name width
    check {$width <= $channel_limit} [format "channel %s is %.3f um, limit %s um" $name [um $width] $::env(CHANNEL_LIMIT_UM)]
  }
  set widest [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 1}]]

  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set placed [expr {100 * [cell_area $block] / ([box_area $core $dbu] - $macro_area)}]
}

# ============================================================================
# Pins
# ============================================================================

# Edge of a pin box: south, north, west, east or inside
proc edge_of {box} {
  global die
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# Top ports and where they must stand: edge, layer (or any) and the span
# along the edge. Column j's probe buses rise over the south lane of that
# column, in lane order.
if {$level eq "bsd_top" && [info exists columns]} {
  set first_south [[lindex $south_lanes 0] getBBox]
  set last_south  [[lindex $south_lanes end] getBBox]
  set pin_rules {}
  lappend pin_rules {tclk clk_wide clk_narrow} [list south any [$core xMin] [$first_south xMin]]
  for {set column 0} {$column < $columns} {incr column} {
    set box [[lindex $south_lanes $column] getBBox]
    set names {}
    for {set probe [expr {4 * $column}]} {$probe < 4 * $column + 4} {incr probe} {
      lappend names "probe_valid\[$probe\]"
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "probe_i\[[expr {8 * $probe + $bit}]\]" "probe_q\[[expr {8 * $probe + $bit}]\]"
      }
    }
    lappend pin_rules $names [list south M7 [$box xMin] [$box xMax]]
  }
  lappend pin_rules {rt_valid rt_ready rt_cmd*} [list south any [$last_south xMax] [$die xMax]]
  lappend pin_rules {rst_n rate_sel rate_mode test_mode scan_en scan_in* scan_out*} [list west any $strip_y0 $strip_y1]
  lappend pin_rules {pclk presetn psel penable pwrite pready pslverr paddr* pwdata* prdata*} [list east any $strip_y0 $strip_y1]
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  check {[llength $boxes] > 0} "pin $name is not placed"
  incr pin_count

  if {$level eq "bsd_lane"} {
    foreach box $boxes {
      set layer [$box getTechLayer]
      check {[$box yMax] == [$die yMax]} "pin $name is not on the north edge"
      check {[$layer getDirection] eq "VERTICAL"} "pin $name is on [$layer getName], not a vertical layer"
    }
    continue
  }
  if {![info exists pin_rules]} {
    continue
  }

  set rule {}
  foreach {patterns place} $pin_rules {
    foreach pattern $patterns {
      if {$name eq $pattern || [string match $pattern $name]} {
        set rule $place
      }
    }
  }
  check {[llength $rule]} "pin $name has no edge in the floorplan"
  if {![llength $rule]} {
    continue
  }
  lassign $rule side layer low high
  foreach box $boxes {
    set along [expr {$side in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    check {[edge_of $box] eq $side} "pin $name is on the [edge_of $box] edge, not $side"
    check {$along > $low && $along < $high} [format "pin %s at %.3f um, outside %.3f to %.3f um" $name [um $along] [um $low] [um $high]]
    check {$layer eq "any" || [[$box getTechLayer] getName] eq $layer} "pin $name is on [[$box getTechLayer] getName], not $layer"
  }
}

# ============================================================================
# Routing layers
# ============================================================================

# Signals stop at the limits' top layer. In the lane the supply does too;
# at the top only the supply may use the layers above it, up to the top
# supply layer, and must use each of them.
set limits_file [file join [file dirname [info script]] .. signoff $level.limits.toml]
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
check {[regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} "no routing.top_layer in $limits_file"
check {[regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> supply_layer]} "no routing.top_supply_layer in $limits_file"
if {![info exists top_layer] || ![info exists supply_layer]} {
  set top_layer    $::env(MAX_ROUTING_LAYER)
  set supply_layer $top_layer
}
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} \
  "flow routes up to $::env(MAX_ROUTING_LAYER), limit is $top_layer"

set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set shapes 0
set supply_layers [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set routing_level [$layer getRoutingLevel]
      if {$supply} {
        check {$routing_level <= $supply_level} "supply shape on [$layer getName] of [$net getName]"
        dict set supply_layers $routing_level 1
      } else {
        check {$routing_level <= $top_level} "shape of signal net [$net getName] on [$layer getName]"
      }
      incr shapes
    }
  }
}
for {set routing_level [expr {$top_level + 1}]} {$routing_level <= $supply_level} {incr routing_level} {
  check {[dict exists $supply_layers $routing_level]} "no supply shape on [[$tech findRoutingLayer $routing_level] getName]"
}
foreach bterm [$block getBTerms] {
  set limit_level [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check {[[$box getTechLayer] getRoutingLevel] <= $limit_level} "pin [$bterm getName] on [[$box getTechLayer] getName]"
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# Clock-mux hierarchies: the parents of gates fed straight from a clock
# port. The lane has its mux; the top has its mux and the test-clock select.
set expected_muxes [expr {$level eq "bsd_top" ? 2 : 1}]
set mux_prefixes {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match ICG* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    lappend mux_prefixes "[join [lrange [split [$inst getName] /] 0 end-2] /]/"
  }
}
set mux_prefixes [lsort -unique $mux_prefixes]
check {[llength $mux_prefixes] == $expected_muxes} "clock-mux hierarchies found: {$mux_prefixes}"

# Nets that a net reaches through buffers and inverters, with the number of
# inversions on the way. Repair buffers the chains' long nets and scan_en.
proc downstream {net} {
  set found [list $net 0]
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current parity]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $found $next]} {
        set bit [expr {($parity + [string match INV* $master]) % 2}]
        dict set found $next $bit
        lappend queue $next $bit
      }
    }
  }
  return $found
}

# scan_en and every net it buffers, without inversion
set scan_enable [dict create]
dict for {net parity} [downstream [[$block findBTerm scan_en] getNet]] {
  if {!$parity} {
    dict set scan_enable $net 1
  }
}

# The lane stitches its own flops on chains 0 and 1. The top passes chains
# 0 to 2 x lanes - 1 through its lanes, two each, and stitches its own
# flops on the two that follow, which the flow names in SCAN_CHAINS.
if {$level eq "bsd_lane"} {
  set own_chains {0 1}
} else {
  set own_chains [list [expr {2 * [dict size $lanes]}] [expr {2 * [dict size $lanes] + 1}]]
  check {$::env(SCAN_CHAINS) eq $own_chains} "flow stitches chains $::env(SCAN_CHAINS), the top's own are $own_chains"
}

set lane_chains 0
foreach k [lsort -integer [dict keys $lanes]] {
  set lane [dict get $lanes $k]
  set enable [$lane findITerm scan_en]
  check {[dict exists $scan_enable [$enable getNet]]} "scan_en of [$lane getName] is not on scan_en"
  foreach port {0 1} {
    set chain [expr {2 * $k + $port}]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set lane_in  [$lane findITerm "scan_in\[$port\]"]
    set lane_out [$lane findITerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$lane_in getNet] eq "NULL" || [$lane_out getNet] eq "NULL"} {
      check 0 "chain $chain has no ports or is not connected to [$lane getName]"
      continue
    }
    check {[dict exists [downstream [$scan_in getNet]] [$lane_in getNet]]} \
      "scan_in\[$chain\] does not reach [$lane getName]/scan_in\[$port\]"
    check {[dict exists [downstream [$lane_out getNet]] [$scan_out getNet]]} \
      "[$lane getName]/scan_out\[$port\] does not reach scan_out\[$chain\]"
    incr lane_chains
  }
}

set on_chain [dict create]
set followers 0
set chain_lengths {}
foreach chain $own_chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    check 0 "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set reached [downstream $net]
    if {[dict exists $reached [$scan_out getNet]]} {
      set ended 1
      break
    }
    # A scan input takes the chain on. Where none is reached, the chain
    # runs through the D pin of a plain flop that follows this one in a
    # shift register.
    set next {}
    set plain {}
    foreach reached_net [dict keys $reached] {
      foreach iterm [$reached_net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend next [$iterm getInst]
        } elseif {$pin eq "D" && [string match DFFHQN* [[[$iterm getInst] getMaster] getName]]
                  && ![regexp {sync[^/]*/stage1} [[$iterm getInst] getName]]} {
          lappend plain [$iterm getInst]
        }
      }
    }
    if {![llength $next]} {
      set next $plain
    }
    if {[llength $next] != 1} {
      check 0 "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}]"
      break
    }
    set next [lindex $next 0]
    set name [$next getName]
    if {[dict exists $on_chain $name]} {
      check 0 "flop $name is on a chain twice"
      break
    }
    dict set on_chain $name $chain
    if {[string match DFFHQN* [[$next getMaster] getName]]} {
      incr followers
    } else {
      check {[dict exists $scan_enable [[$next findITerm SE] getNet]]} "SE of $name is not on scan_en"
    }
    foreach prefix $mux_prefixes {
      check {![string match $prefix* $name]} "clock-mux sequencer flop $name on chain $chain"
    }
    check {![regexp {(^|/)stage1(\$|\\?\[)} $name]} "synchronizer first stage $name on chain $chain"
    set last $name
    incr length
    set net [[$next findITerm QN] getNet]
  }
  check {$ended} "chain $chain does not end on scan_out\[$chain\]"
  check {$length > 0} "chain $chain is empty"
  lappend chain_lengths $length
  puts [format "Chain %d: %d flops, last %s" $chain $length $last]
}

set scan_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
set off_chain [lmap name $scan_flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
check {[llength $off_chain] == 0} "[llength $off_chain] scan flops on no chain, first [lindex $off_chain 0]"

# ============================================================================
# Verdict
# ============================================================================

if {$level eq "bsd_lane"} {
  puts [format "Utilization at the floorplan %.2f%% (target %s%%), placed %.2f%%" $utilization $planned $placed]
}
puts [format "Core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {$level eq "bsd_top" && [info exists placed]} {
  puts [format "Lanes %d, SRAMs %d, strip %.3f um, widest channel %.3f um (limit %s um)" \
    [dict size $lanes] [::tcl::mathop::+ {*}[lmap pair [dict values $srams] {dict size $pair}]] [um [expr {$strip_y1 - $strip_y0}]] [um $widest] $::env(CHANNEL_LIMIT_UM)]
  puts [format "Placed cells over the core outside macros %.2f%%" $placed]
}
puts "Pins $pin_count, supply shapes $shapes, routing limit $top_layer, supply limit $supply_layer, macros [llength $macros]"
puts "Scan flops [llength $scan_flops], flops on chains [dict size $on_chain] ($followers shift-register followers), chains through lanes $lane_chains"
# A miss that is listed in signoff/pending (a row keyed
# check-floorplan:LEVEL:ITEM, where the failure's text begins with ITEM) is
# printed as listed and does not fail the run. A row under which nothing
# fails is a failure, so that it is removed once the miss is fixed.
set pending_file [file join [file dirname [file normalize [info script]]] .. signoff pending]
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^check-floorplan:${level}:(\\S+)\\s+(.+)$" $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $handle
}
dict for {item reason} $pending {
  set listed [lsearch -all -inline -glob $failures "${item}*"]
  if {![llength $listed]} {
    lappend failures "pending row check-floorplan:${level}:${item} has nothing failing under it: remove the row"
    continue
  }
  foreach failure $listed {
    puts "MISS (listed in signoff/pending: $reason) $failure"
  }
  set failures [lsearch -all -inline -not -glob $failures "${item}*"]
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] violations"
  exit 1
}
puts "check_floorplan: PASS"
