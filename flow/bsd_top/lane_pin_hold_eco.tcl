# ============================================================================
# lane_pin_hold_eco.tcl  Slower flavour for the top's drivers of thin hold
#                        paths into the lanes' pins, on a routed top
# ============================================================================

# Sign-off times the top with the lanes' timing views, whose hold checks at
# the lane pins are scalar arcs at zero input slew. Flat timing of the whole
# block reads such a path with the lane's own cells and wires, and reads
# less hold on it: 4.7 ps less on scan_in[0] into lane 0 in shift at the
# fast corner (top-r11 with lane-r11), where sign-off read +4.6 ps and flat
# timing -0.1 ps. A path into a lane pin therefore needs more hold at the
# top than zero. Each lane pin whose hold slack at the fast corner, as
# sign-off reads it in any mode, is under LANE_PIN_HOLD_MARGIN ps has the
# top's cell that drives it swapped to the next slower flavour (SLVT to LVT,
# LVT to RVT), which shares its footprint, so no cell moves and no wire
# changes. The swap is made only where every setup slack that sign-off
# reads at that pin keeps LANE_PIN_SETUP_KEEP ps.
#
# The slacks come from sign-off's timing run on this database
# (ECO_SIGNOFF_DIR/timing/MODE/FF/sta.tsv for hold and SS for setup): in
# shift mode an OpenROAD session finds no clock arrival at the register that
# the scan ports' budgets count from, and leaves those ports untimed (top-r11,
# while this stage was written). A missing table, one without slack rows or
# an unparsed slack stops the stage. Reads and writes ECO_ODB.

set margin [expr {$::env(LANE_PIN_HOLD_MARGIN) / 1000.0}]
set keep   [expr {$::env(LANE_PIN_SETUP_KEEP) / 1000.0}]

# {pin slack} of the given check at lane pins, worst over the modes
proc lane_pin_slacks {corner check} {
  set worst {}
  foreach mode {wide narrow shift} {
    set table $::env(ECO_SIGNOFF_DIR)/timing/$mode/$corner/sta.tsv
    if {![file readable $table]} {
      error "no timing table $table"
    }
    set rows 0
    set fh [open $table]
    while {[gets $fh line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 2] ne $check} continue
      incr rows
      set slack [lindex $fields 4]
      set end   [lindex $fields 5]
      if {![string is double -strict $slack]} {
        error "unparsed slack row in $table: $line"
      }
      if {![regexp {^(u_lane[0-7])/([^/]+)$} $end]} continue
      if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
        dict set worst $end $slack
      }
    }
    close $fh
    if {!$rows} {
      error "no $check slack rows in $table"
    }
  }
  return $worst
}

set hold  [lane_pin_slacks FF hold]
set setup [lane_pin_slacks SS setup]

read_db $::env(ECO_ODB)
set block [[[ord::get_db] getChip] getBlock]

proc next_slower {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem current]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[expr {$current eq "SL" ? "L" : "R"}]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set swaps 0
set left 0
dict for {end slack} $hold {
  if {$slack >= $margin} continue
  regexp {^(u_lane[0-7])/(.+)$} $end -> lane pin_name
  set iterm [$block findITerm "$lane/$pin_name"]
  if {$iterm eq "NULL"} {
    error "lane pin $end not in the database"
  }
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set setup_slack [expr {[dict exists $setup $end] ? [dict get $setup $end] : "none"}]
  set reason ""
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    set reason "no top cell drives it"
  } elseif {$setup_slack ne "none" && $setup_slack < $keep} {
    set reason [format "setup %.1f ps" [expr {$setup_slack * 1000}]]
  } elseif {[set master [next_slower $driver]] eq ""} {
    set reason "[[$driver getMaster] getName] has no slower flavour"
  }
  if {$reason ne ""} {
    puts [format "  left   %-28s hold %5.1f ps: %s" $end [expr {$slack * 1000}] $reason]
    incr left
    continue
  }
  set before [[$driver getMaster] getName]
  $driver swapMaster $master
  puts [format "  swap   %-28s hold %5.1f ps: %-12s %-22s -> %s" $end [expr {$slack * 1000}] \
          [$driver getName] $before [$master getName]]
  incr swaps
}
puts "Lane pin hold swaps: $swaps, left: $left (margin $::env(LANE_PIN_HOLD_MARGIN) ps)"
write_db $::env(ECO_ODB)
