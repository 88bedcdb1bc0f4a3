# ============================================================================
# scan_followers.tcl  Plain flops that take the chain from a shift register
# ============================================================================

# A flop whose D is a copy of another flop's output, on the same clock net,
# shifts that flop's value at every edge, in shift as in function. It needs
# no scan mux: the chain runs on through it, and only the first flop of each
# such run is a scan flop. The correlator histories are the main case.

proc pin_of {inst name} {
  return [$inst findITerm $name]
}

# What drives a net through buffers and inverters: {port NAME INVERSIONS},
# {pin ITERM INVERSIONS} or nothing
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list pin $driver $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[pin_of $inst A] getNet]
  }
  return {}
}

# A register clocked straight from a clock port
proc on_raw_clock {inst} {
  set clock_pin [pin_of $inst CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$clock_pin getNet] getBTerms]] > 0}]
}

# The flop whose QN drives this flop's D through buffers and inverters, on
# the same clock net, as {INST INVERSIONS}, or nothing
proc scan_predecessor {inst} {
  set data [pin_of $inst D]
  set clock [pin_of $inst CLK]
  if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL"} {
    return {}
  }
  lassign [source_of [$data getNet]] kind source inversions
  if {$kind ne "pin" || [[$source getMTerm] getName] ne "QN"} {
    return {}
  }
  set previous [$source getInst]
  if {$previous eq $inst || [[pin_of $previous CLK] getNet] ne [$clock getNet]} {
    return {}
  }
  return [list $previous $inversions]
}
