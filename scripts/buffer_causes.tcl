# ============================================================================
# buffer_causes.tcl  Repair and hold buffers grouped by the nets they serve
# ============================================================================

# Runs in openroad with CAUSE_ODB (a database after the tree step) and
# CAUSE_OUT (a folder). Every buffer that the flow's repair added is traced
# up to the driver of the net it serves and down to that net's sinks. The
# groups are written to CAUSE_OUT/groups.tsv, one row per driver class,
# sink class and buffer kind. With CAUSE_SDC, CAUSE_MODE, CAUSE_CORNER and
# CAUSE_LIBS, the worst hold path into every sink of a hold buffer, for each
# capture clock, is written to CAUSE_OUT/hold_MODE_CORNER.tsv as well, one
# session a mode and corner.

set block [ord::get_db_block]
if {[info exists ::env(CAUSE_ODB)]} {
  read_db $::env(CAUSE_ODB)
  set block [ord::get_db_block]
}
set out $::env(CAUSE_OUT)
file mkdir $out

# ---- buffer kinds by the names that the repair commands give -------------
set kinds {
  hold      {^hold[0-9]+$}
  design    {^(wire|load_slew|max_cap|max_length|fanout|split|place)[0-9]+$}
  timing    {^(rebuffer|split|gain)[0-9]+$}
  port      {^(input|output)[0-9]+$}
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return ""
  }
  set leaf [lindex [split [$inst getName] /] end]
  foreach {kind pattern} $::kinds {
    if {[regexp $pattern $leaf]} {
      return $kind
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# ---- classes of pins -----------------------------------------------------
# A lane pin is named by its port, a macro pin by its macro's master, a
# top cell by its unit (the first level of its name) and, for a register,
# its pin.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set first [lindex [split $name /] 0]
  if {[llength [split $name /]] == 1} {
    return top
  }
  regsub {\[[0-9]+\]$} $first "" first
  return $first
}

proc pin_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  regsub {\[[0-9]+\]$} $pin "" base
  if {[$master getName] eq "bsd_lane"} {
    return "lane $base"
  }
  if {[$master isBlock]} {
    return "[$master getName] $base"
  }
  set unit [unit_of [$inst getName]]
  if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return "$unit $pin"
  }
  return "$unit logic"
}

proc port_class {bterm} {
  regsub {\[[0-9]+\]$} [$bterm getName] "" base
  return "port $base"
}

# The first pin upstream that is not one of the flow's buffers, or the port
proc root_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [port_class $bterm] $net]
      }
      return [list "undriven" $net]
    }
    set inst [$driver getInst]
    if {[kind_of $inst] eq ""} {
      return [list [pin_class $driver] $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Sinks below a net, through the flow's buffers
proc sinks_of {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[kind_of $inst] ne ""} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

proc sink_class {sink} {
  if {[string match *dbBTerm* $sink]} {
    return [port_class $sink]
  }
  return [pin_class $sink]
}

proc sink_name {sink} {
  if {[string match *dbBTerm* $sink]} {
    return [$sink getName]
  }
  return "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
}

# ============================================================================
# Groups
# ============================================================================

# Design and port buffers are counted on the net they serve: its root
# driver, its fanout and its sinks' classes. A hold buffer is counted on the
# sinks below it alone, since it serves the paths into those sinks.
set groups [dict create]
set hold_sinks [dict create]
set served_nets [dict create]
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq ""} continue
  lassign [root_of [[$inst findITerm A] getNet]] driver root
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {$kind eq "hold"} {
    set below [sinks_of [$output getNet]]
  } else {
    set below [sinks_of $root]
    dict set served_nets [$root getName] [list $driver [llength $below]]
  }
  set classes [lsort -unique [lmap sink $below {sink_class $sink}]]
  set key [list $kind $driver [join $classes ", "]]
  dict incr groups $key
  if {$kind eq "hold"} {
    foreach sink $below {
      dict set hold_sinks [sink_name $sink] $key
    }
  }
}

set handle [open $out/groups.tsv w]
puts $handle "kind\tdriver\tsinks\tbuffers"
dict for {key count} $groups {
  lassign $key kind driver sinks
  puts $handle "$kind\t$driver\t$sinks\t$count"
}
close $handle

set handle [open $out/nets.tsv w]
puts $handle "net\tdriver\tfanout"
dict for {net value} $served_nets {
  puts $handle "$net\t[join $value \t]"
}
close $handle

set handle [open $out/hold_sinks.tsv w]
puts $handle "sink\tkind\tdriver\tsinks"
dict for {sink key} $hold_sinks {
  puts $handle "$sink\t[join $key \t]"
}
close $handle
puts "Buffer groups: [dict size $groups], hold sinks: [dict size $hold_sinks], served nets: [dict size $served_nets]"

# ============================================================================
# Hold at the grouped sinks
# ============================================================================

if {![info exists ::env(CAUSE_SDC)]} {
  exit 0
}
foreach lib $::env(CAUSE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CAUSE_SDC)
set_propagated_clock [all_clocks]
# Clock wires as the flow estimates them from its tree step on
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow common cts_wire.tcl]
if {[info exists ::env(CAUSE_SPEF)] && [file exists $::env(CAUSE_SPEF)]} {
  read_spef $::env(CAUSE_SPEF)
} else {
  estimate_parasitics -placement
}

# The worst hold path through each sink for every capture clock. The flow's own
# constraints time every clock at every register, the scan inputs too, so
# they show which clock a repair served.
set handle [open $out/hold_$::env(CAUSE_MODE)_$::env(CAUSE_CORNER).tsv w]
puts $handle "sink\tto_clock\tslack\tfrom_clock\tstartpoint"
dict for {sink key} $hold_sinks {
  set pins [get_pins -quiet $sink]
  if {![llength $pins]} {
    set pins [get_ports -quiet $sink]
  }
  if {![llength $pins]} {
    error "sink $sink not found in the timing graph"
  }
  set worst [dict create]
  foreach path [find_timing_paths -through $pins -path_delay min -group_path_count 20 -endpoint_path_count 20] {
    set to [get_property $path endpoint_clock]
    set to [expr {$to eq "" ? "-" : [get_name $to]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $to] || $slack < [lindex [dict get $worst $to] 0]} {
      set from [get_property $path startpoint_clock]
      dict set worst $to [list $slack [expr {$from eq "" ? "-" : [get_name $from]}] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  if {![dict size $worst]} {
    puts $handle "$sink\t-\tunconstrained\t-\t-"
  }
  dict for {to entry} $worst {
    lassign $entry slack from startpoint
    puts $handle [format "%s\t%s\t%.1f\t%s\t%s" $sink $to $slack $from $startpoint]
  }
}
close $handle
puts "Hold written for [dict size $hold_sinks] sinks in $::env(CAUSE_MODE) at $::env(CAUSE_CORNER)"
