# ============================================================================
# trunks.tcl  Matched clock trunks from the corner pins to the muxes
# ============================================================================

# ORFS sources this file inside a procedure, so the names that the
# procedures below share are global.
global trunk_block trunk_dbu row_y0 row_pitch

set trunk_block [ord::get_db_block]
set trunk_dbu   [$trunk_block getDbUnitsPerMicron]
set db          [ord::get_db]
set tech        [ord::get_db_tech]

# The three clocks are placed side by side at every stage in the order of
# the lanes' clock pins, west to east. clk_wide and clk_narrow then sit at
# the same distance from the centre line of the route, so every segment of
# one has the length of the matching segment of the other, and tclk, held
# low in both functional modes, runs between them.
set trunk_clocks   {clk_wide tclk clk_narrow}
set matched_clocks {clk_wide clk_narrow}

# Longest run between two stages, and how far a stage may stand from its
# place on the route to find free sites, in um. BUFx12f gave the shortest
# trunk of the BUFx8 to BUFx24 class on the placement's wire estimate.
set trunk_cell    BUFx12f_ASAP7_75t_L
set stage_length  115.0
set search_radius 30.0

proc um {value} {
  global trunk_dbu
  return [expr {double($value) / $trunk_dbu}]
}

proc dbu {value} {
  global trunk_dbu
  return [expr {round($value * $trunk_dbu)}]
}

# ============================================================================
# Taps
# ============================================================================

set lane_master [$db findMaster bsd_lane]
set trunk_master [$db findMaster $trunk_cell]
if {$lane_master eq "NULL" || $trunk_master eq "NULL"} {
  error "bsd_lane or $trunk_cell has no LEF"
}

set lanes {}
foreach inst [$trunk_block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    lappend lanes $inst
  }
}
if {![llength $lanes]} {
  error "no bsd_lane instance in [$trunk_block getName]"
}

# Every load of a corner pin is either a lane's pin of that clock or a cell
# of the top's muxes, grouped by the first level of its name (u_clk_mux,
# and for tclk also the APB clock's test gate). A load of any other kind
# means that an earlier step has buffered the port, so the taps would be
# wrong.
set lane_taps [dict create]
set mux_taps  [dict create]
foreach clock $trunk_clocks {
  set bterm [$trunk_block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $clock is missing or unconnected"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[$inst getMaster] eq $lane_master} {
      if {[[$iterm getMTerm] getName] ne $clock} {
        error "$clock reaches pin [[$iterm getMTerm] getName] of lane $name"
      }
      dict set lane_taps $clock $name $iterm
    } elseif {[string first / $name] > 0 && ![string match BUF* [[$inst getMaster] getName]]} {
      set group [lindex [split $name /] 0]
      set group_pins {}
      if {[dict exists $mux_taps $clock $group]} {
        set group_pins [dict get $mux_taps $clock $group]
      }
      dict set mux_taps $clock $group [linsert $group_pins end $iterm]
    } else {
      error "$clock drives $name ([[$inst getMaster] getName]), which belongs to no mux"
    }
  }
  if {![dict exists $lane_taps $clock] || [dict size [dict get $lane_taps $clock]] != [llength $lanes]} {
    error "$clock does not reach every lane directly from its port"
  }
  if {![dict exists $mux_taps $clock]} {
    error "$clock reaches no mux of the top"
  }
}

# The matched clocks feed one mux in the top, and it must be the same one.
set top_mux [dict keys [dict get $mux_taps clk_wide]]
foreach clock $matched_clocks {
  if {[dict keys [dict get $mux_taps $clock]] ne $top_mux || [llength $top_mux] != 1} {
    error "clk_wide and clk_narrow do not share one mux in the top: [dict get $mux_taps $clock]"
  }
}

foreach inst [$trunk_block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    error "trunk cell [$inst getName] exists already"
  }
}

# ============================================================================
# Route geometry
# ============================================================================

# Centre of a pin, or of a group of pins, in um
proc pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

# Lane columns, west to east, each with its lanes and the matched pins'
# centre line
set columns [dict create]
foreach inst $lanes {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_keys [lsort -integer [dict keys $columns]]
set column_count [llength $column_keys]
if {$column_count < 2 || $column_count & ($column_count - 1)} {
  error "$column_count lane columns: a balanced tree needs a power of two"
}

set column_x {}
set strip_y  {}
set lane_side [dict create]
foreach key $column_keys {
  if {[llength [dict get $columns $key]] != 2} {
    error "lane column at [um $key] um holds [llength [dict get $columns $key]] lanes, not two"
  }
  set pins {}
  foreach inst [dict get $columns $key] {
    foreach clock $matched_clocks {
      lappend pins [dict get $lane_taps $clock [$inst getName]]
    }
  }
  lassign [pins_centre $pins] x y
  lappend column_x $x
  lappend strip_y  $y
}
if {[tcl::mathfunc::max {*}$strip_y] - [tcl::mathfunc::min {*}$strip_y] > 0.01} {
  error "the lane columns' clock pins are not on one centre line: $strip_y"
}
set strip_y [lindex $strip_y 0]

# Each lane's row and the height of that row's clock pins
set side_pin_y [dict create]
foreach inst $lanes {
  lassign [pins_centre [list [dict get $lane_taps clk_wide [$inst getName]]]] x y
  set side [expr {$y < $strip_y ? "south" : "north"}]
  dict set lane_side [$inst getName] $side
  dict set side_pin_y $side $y
}

set corner_pins {}
foreach clock $matched_clocks {
  set box [[$trunk_block findBTerm $clock] getBBox]
  lappend corner_pins [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set channel_x [expr {([lindex $corner_pins 0] + [lindex $corner_pins 1]) / 2}]

set mux_iterms {}
foreach clock $matched_clocks {
  lappend mux_iterms {*}[dict get $mux_taps $clock $top_mux]
}
lassign [pins_centre $mux_iterms] mux_x mux_y

# ============================================================================
# Stages
# ============================================================================

# Each stage is {name parent x y}, with the route's centre line at x. A run
# longer than one stage gets repeaters evenly spaced along its path, which
# turns at each listed corner.
set stages {}

proc path_stages {prefix parent points length} {
  set legs {}
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set total [expr {$total + $leg}]
  }
  set count [expr {max(1, int(ceil($total / $length)))}]
  set stages {}
  for {set i 1} {$i < $count} {incr i} {
    set along [expr {$total * $i / $count}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 leg_length
      if {$along <= $leg_length} break
      set along [expr {$along - $leg_length}]
    }
    set fraction [expr {$leg_length > 0 ? $along / $leg_length : 0}]
    set name ${prefix}_$i
    lappend stages [list $name $parent [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set parent $name
  }
  return $stages
}

# Up the west channel from the corner pins to the strip's centre line
set first_row_y [expr {[um [[$trunk_block getCoreArea] yMin]] + 0.5}]
lappend stages [list entry port $channel_x $first_row_y]
lappend stages {*}[path_stages channel entry [list $channel_x $first_row_y $channel_x $strip_y] $stage_length]
set parent [lindex [lindex $stages end] 0]
lappend stages [list corner $parent $channel_x $strip_y]

# One balanced tree for each row of lanes, in the rows of the strip next to
# that row's pins, so that every lane has a stage of its own at its pins.
# The SRAMs fill the middle of the strip in its east half, and a stage on
# the centre line there would stand above or below them, nearer one row of
# lanes than the other.
set root_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set column_parents [dict create]
foreach side {south north} {
  set side_y [expr {[dict get $side_pin_y $side] + ($side eq "south" ? 1.5 : -1.5)}]
  set spine [path_stages spine_$side corner [list $channel_x $strip_y $channel_x $side_y $root_x $side_y] $stage_length]
  lappend stages {*}$spine
  set parent [expr {[llength $spine] ? [lindex [lindex $spine end] 0] : "corner"}]
  lappend stages [list root_$side $parent $root_x $side_y]

  # Each node splits its columns in halves down to one column, whose lane
  # it drives.
  set level [list [list root_$side 0 [expr {$column_count - 1}] $root_x]]
  while {[llength $level]} {
    set next {}
    foreach node $level {
      lassign $node parent first last parent_x
      if {$first == $last} continue
      set middle [expr {($first + $last) / 2}]
      foreach {from to} [list $first $middle [expr {$middle + 1}] $last] {
        if {$from == $to} {
          set name column_${side}_$from
          dict set column_parents $parent [list $parent_x $side_y]
        } else {
          set name branch_${side}_${from}_$to
        }
        set x [expr {([lindex $column_x $from] + [lindex $column_x $to]) / 2}]
        lappend stages [list $name $parent $x $side_y]
        lappend next [list $name $from $to $x]
      }
    }
    set level $next
  }
}

# The top's mux is served by a stage of its own at its pins, from the
# nearer of the two row roots. Its own tree behind the mux is about 80 ps
# longer than a lane's, so fed from a column node, as the lanes are, its
# registers took their clock that much after the lanes' registers, and the
# 888 report outputs into the merge took 2,702 hold buffers at the fast
# corner (top-r9). A root is one stage ahead of the column nodes. The lanes'
# report valid bits, with 38 ps of setup at the slow corner, bar moving the
# tap further up.
set nearest inf
foreach side {south north} {
  foreach stage $stages {
    lassign $stage name parent x y
    if {$name ne "root_$side"} continue
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set mux_parent $name
    }
  }
}
set mux_stage mux
lappend stages [list $mux_stage $mux_parent $mux_x $mux_y]

set leaf_stages [list $mux_stage]
foreach side {south north} {
  for {set column 0} {$column < $column_count} {incr column} {
    lappend leaf_stages column_${side}_$column
  }
}

# ============================================================================
# Legal sites
# ============================================================================

# Occupied spans of every row, by row index, in dbu
set core      [$trunk_block getCoreArea]
set row_y0    [$core yMin]
set row_pitch [[[lindex [$trunk_block getRows] 0] getSite] getHeight]

set occupied [dict create]
proc occupy {occupied_name x0 y0 x1 y1} {
  upvar 1 $occupied_name occupied
  global row_y0 row_pitch
  for {set row [expr {($y0 - $row_y0) / $row_pitch}]} {$row * $row_pitch + $row_y0 < $y1} {incr row} {
    dict lappend occupied $row [list $x0 $x1]
  }
}
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  occupy occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$trunk_block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Left edge, row and orientation of the free span of the given width
# nearest to a point, one site of clearance on each side, with shifts along
# x and y weighted
proc free_span {occupied x y width radius x_weight y_weight} {
  global trunk_block row_y0 row_pitch
  set best {}
  set best_cost inf
  foreach row [$trunk_block getRows] {
    set box [$row getBBox]
    set row_centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set dy [expr {abs($row_centre - $y)}]
    if {$dy > $radius} continue
    set index [expr {([$box yMin] - $row_y0) / $row_pitch}]
    set site [[$row getSite] getWidth]
    set spans {}
    if {[dict exists $occupied $index]} {
      foreach span [dict get $occupied $index] {
        if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
          lappend spans $span
        }
      }
      set spans [lsort -integer -index 0 $spans]
    }
    set gap_start [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_x0 span_x1
      set lo [expr {$gap_start + ($gap_start > [$box xMin] ? $site : 0)}]
      set hi [expr {$span_x0 - $width - ($span_x0 < [$box xMax] ? $site : 0)}]
      if {$hi >= $lo} {
        set left [expr {min(max($x - $width / 2.0, $lo), $hi)}]
        set left [expr {[$box xMin] + int(ceil(($left - [$box xMin]) / double($site))) * $site}]
        if {$left > $hi} {
          incr left -$site
        }
        set cost [expr {$x_weight * abs($left + $width / 2.0 - $x) + $y_weight * $dy}]
        if {$left >= $lo && $cost < $best_cost} {
          set best_cost $cost
          set best [list $left [$box yMin] [$row getOrient]]
        }
      }
      set gap_start [expr {max($gap_start, $span_x1)}]
    }
  }
  return $best
}

# The three buffers of a stage stand in one row, abutted, in the order of
# trunk_clocks and centred on the route's centre line.
set cell_width  [$trunk_master getWidth]
set group_width [expr {[llength $trunk_clocks] * $cell_width}]
set placed      [dict create]

# A shift of a root or branch node along x lengthens one branch and
# shortens the other, so it costs four times a shift along y.
foreach stage $stages {
  lassign $stage name parent x y
  set weights {1 1}
  if {[string match root_* $name] || [string match branch_* $name]} {
    set weights {4 1}
  }
  set spot [free_span $occupied [dbu $x] [dbu $y] $group_width [dbu $search_radius] {*}$weights]
  if {![llength $spot]} {
    error "no free row span of [um $group_width] um within $search_radius um of ($x, $y) for stage $name"
  }
  lassign $spot left bottom orient
  set i 0
  foreach clock $trunk_clocks {
    set inst [odb::dbInst_create $trunk_block $trunk_master trunk_${clock}_$name]
    $inst setOrient $orient
    $inst setLocation [expr {$left + $i * $cell_width}] $bottom
    $inst setPlacementStatus FIRM
    dict set placed $clock $name $inst
    incr i
  }
  occupy occupied $left $bottom [expr {$left + $group_width}] [expr {$bottom + $row_pitch}]
}

# ============================================================================
# Connections
# ============================================================================

set trunk_nets {}
foreach clock $trunk_clocks {
  set port_net [[$trunk_block findBTerm $clock] getNet]
  set outputs [dict create port $port_net]

  foreach stage $stages {
    lassign $stage name parent
    set inst [dict get $placed $clock $name]
    set net [odb::dbNet_create $trunk_block trunk_net_${clock}_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    dict set outputs $name $net
    lappend trunk_nets $net
  }
  foreach stage $stages {
    lassign $stage name parent
    [[dict get $placed $clock $name] findITerm A] connect [dict get $outputs $parent]
  }

  # Lanes on their own column stage
  set column 0
  foreach key $column_keys {
    foreach inst [dict get $columns $key] {
      set iterm [dict get $lane_taps $clock [$inst getName]]
      $iterm disconnect
      $iterm connect [dict get $outputs column_[dict get $lane_side [$inst getName]]_$column]
    }
    incr column
  }

  # Mux pins on the mux chain. tclk also reaches the APB clock's test gate,
  # which takes the nearest column or mux stage, since tclk is not matched.
  dict for {group iterms} [dict get $mux_taps $clock] {
    set stage $mux_stage
    if {$group ne $top_mux} {
      lassign [pins_centre $iterms] x y
      set nearest inf
      foreach candidate $leaf_stages {
        set box [[dict get $placed $clock $candidate] getBBox]
        set distance [expr {abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set stage $candidate
        }
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [dict get $outputs $stage]
    }
  }
}

global_connect

# ============================================================================
# Routing rule and protection
# ============================================================================

# Double spacing on the layers that carry the trunks (M4 and up for clocks
# on this platform) at the default width. A double width made non-rectangular
# shapes where the wires met their vias, which the M4 and M5 rule forbids
# (top-g16: 147 markers left after 10 passes of the router).
source [file join [file dirname [info script]] trunk_ndr.tcl]

# Repair and the tree builder leave the trunks as built.
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
dict for {clock stage_insts} $placed {
  dict for {name inst} $stage_insts {
    $inst setDoNotTouch 1
  }
}

# ============================================================================
# Report
# ============================================================================

puts "Clock trunks"
puts [format "  %-16s %9s %9s %-20s" stage x y parent]
foreach stage $stages {
  lassign $stage name parent
  set box [[dict get $placed clk_wide $name] getBBox]
  set group_x [expr {[um [$box xMin]] + [um $group_width] / 2}]
  puts [format "  %-16s %9.3f %9.3f %-20s" $name $group_x [um [$box yMin]] $parent]
}
puts [format "  %d stages, %d buffers of %s" [llength $stages] [expr {[llength $stages] * [llength $trunk_clocks]}] $trunk_cell]

source [file join [file dirname [info script]] trunk_report.tcl]
