# ============================================================================
# scan_swap.tcl  Replace chain flops by scan flops of the same Vt
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on
# scan_en and SI left for the stitch after placement, unless it follows
# another chain flop in a shift register (scan_followers.tcl). Flops stay
# off the chains when their clock comes straight from a clock port (the
# mux sequencers), or when they are the first register after an
# asynchronous port or after such a raw-clock flop (synchronizer first
# stages, clk_ack). Flops with an asynchronous pin have no DFFHQN master,
# so they stay too.

set db    [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_followers.tcl]

# Chain membership
set async_ports $::env(SCAN_ASYNC_PORTS)
set chained {}
set sequencer 0
set first_stages 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[on_raw_clock $inst]} {
    incr sequencer
    continue
  }
  # First stage of every two-flop synchronizer (bsd_sync), by name, since
  # its source can be a register of any other domain
  if {[regexp {sync[^/]*/stage1} [$inst getName]]} {
    incr first_stages
    continue
  }
  lassign [source_of [[pin_of $inst D] getNet]] kind source inversions
  if {($kind eq "port" && $source in $async_ports)
      || ($kind eq "pin" && [on_raw_clock [$source getInst]])} {
    incr first_stages
    continue
  }
  lappend chained $inst
}

# Followers of shift registers. Each chain flop passes the chain to one
# follower at most, and a ring of followers has no first flop, so one of
# its members keeps a scan mux.
set members [dict create]
foreach inst $chained {
  dict set members [$inst getName] 1
}
set followers [dict create]
set leading [dict create]
foreach inst $chained {
  lassign [scan_predecessor $inst] previous
  if {$previous eq "" || ![dict exists $members [$previous getName]]
      || [dict exists $leading [$previous getName]]} {
    continue
  }
  dict set leading [$previous getName] 1
  dict set followers [$inst getName] [$previous getName]
}
foreach name [lsort [dict keys $followers]] {
  set current $name
  while {[dict exists $followers $current]} {
    set current [dict get $followers $current]
    if {$current eq $name} {
      dict unset followers $name
      break
    }
  }
}

# Swap
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $chained {
  if {[dict exists $followers [$inst getName]]} {
    continue
  }
  regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavor
  set master [$db findMaster SDFH$drive$flavor]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[pin_of $inst $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [pin_of $scan_inst $pin] connect $net
    }
  }
  [pin_of $scan_inst SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [dict size $followers] shift-register followers, $sequencer sequencer flops and $first_stages first stages kept"
