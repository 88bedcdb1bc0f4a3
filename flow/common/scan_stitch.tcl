# ============================================================================
# scan_stitch.tcl  Two scan chains stitched by placed location
# ============================================================================

# The scan flops are split at the x that halves the flop count into a west
# chain (scan_in[0] to scan_out[0]) and an east chain. Each chain runs down
# the half of its region nearer its pins and back up the other half, row
# band by row band, so every hop is short and both ends come back to the
# pin edge. A scan flop that leads a shift register passes the chain on
# through its followers (scan_followers.tcl), and the next hop starts at
# the last of them. SDFH has QN only, so the chain data inverts at every
# flop.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_followers.tcl]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one column in serpentine order over bands, north to south or back
proc serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Flops of one chain in order, starting and ending at the north edge
proc chain_order {flops pin_x band} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre_of $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  if {abs($pin_x - [lindex $by_x 0 0]) < abs($pin_x - [lindex $by_x end 0])} {
    return [concat [serpentine $west $band south] [serpentine $east $band north]]
  }
  return [concat [serpentine $east $band south] [serpentine $west $band north]]
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Followers of each chain flop, found as the swap found them
set ::follower_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_} [[$inst getMaster] getName]] || [on_raw_clock $inst]
      || [regexp {sync[^/]*/stage1} [$inst getName]]} {
    continue
  }
  lassign [scan_predecessor $inst] previous inversions
  if {$previous eq "" || [on_raw_clock $previous] || [regexp {sync[^/]*/stage1} [$previous getName]]} {
    continue
  }
  if {[dict exists $::follower_of [$previous getName]]} {
    error "[$previous getName] has two followers"
  }
  dict set ::follower_of [$previous getName] [list $inst $inversions]
}

# A scan flop and the followers behind it, with the inversions that the
# run adds to the chain
proc run_of {head} {
  set run [list $head]
  set inversions 1
  set current $head
  while {[dict exists $::follower_of [$current getName]]} {
    lassign [dict get $::follower_of [$current getName]] current extra
    lappend run $current
    incr inversions [expr {1 + $extra}]
  }
  return [list $run $inversions]
}

# Scan flops split into west and east halves of equal flop count
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set runs [dict create]
set total 0
foreach inst $flops {
  dict set runs [$inst getName] [run_of $inst]
  incr total [llength [lindex [dict get $runs [$inst getName]] 0]]
}
set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre_of $inst] 0] $inst}]]
set west {}
set east {}
set counted 0
foreach item $by_x {
  set inst [lindex $item 1]
  if {$counted < $total / 2} {
    lappend west $inst
  } else {
    lappend east $inst
  }
  incr counted [llength [lindex [dict get $runs [$inst getName]] 0]]
}
set halves [list $west $east]

# Stitch
# SCAN_CHAINS names the two port indices, 0 and 1 in a lane; the top's own
# chains follow the sixteen that pass through its lanes.
set chain_ports [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : {0 1}}]
foreach chain $chain_ports half $halves {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set order [chain_order $half [pin_x $scan_in] $band]

  # Input port to the first SI
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set length 0
  set flop_count 0
  set inversions 0
  set last_centre [list [pin_x $scan_in] [[$scan_in getBBox] yMin]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    lassign [dict get $runs [$inst getName]] run run_inversions
    set tail [lindex $run end]
    set previous [[$tail findITerm QN] getNet]
    set centre [centre_of $inst]
    set length [expr {$length + abs([lindex $centre 0] - [lindex $last_centre 0]) + abs([lindex $centre 1] - [lindex $last_centre 1])}]
    set last_centre [centre_of $tail]
    incr flop_count [llength $run]
    incr inversions $run_inversions
  }

  # Last QN to the output port's driver; the port's tie cell from the RTL goes away
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    set ties [lmap iterm [$tied getITerms] {$iterm getInst}]
    if {[llength [lsearch -all -inline -not -glob [lmap inst $ties {[$inst getMaster] getName}] TIE*]] == 0} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }

  # Port driver beside the port: a buffer, or an inverter where the chain
  # inverts an odd number of times, so that scan_out repeats scan_in
  set inverting [expr {$inversions % 2}]
  set master [[ord::get_db] findMaster [expr {$inverting ? "INVx3_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
  set driver [odb::dbInst_create $block $master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$driver findITerm Y] connect $port_net
  $scan_out connect $port_net
  set core [$block getCoreArea]
  set pin  [$scan_out getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [pin_x $scan_out]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts [format "Scan chain %d: %d flops, %d of them scan flops, %.0f um of hops, scan_out through %s" $chain $flop_count [llength $order] \
    [expr {double($length) / $dbu}] [expr {$inverting ? "an inverter" : "a buffer"}]]
}

# Supply pins of the buffers that timing-driven placement added
global_connect
