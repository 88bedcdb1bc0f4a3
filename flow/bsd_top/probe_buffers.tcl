# ============================================================================
# probe_buffers.tcl  Probe port buffers at the lanes' pins
# ============================================================================

# A probe net runs from its port over the south row on M7, where no cell can
# stand, to its lane's pin at the strip. Its buffer therefore goes at the far
# end, in the strip next to the lane pin, and the wire from the port stays
# untouched, which also keeps the buffer from removal. The buffer can be
# resized, and the net behind it is left free for hold repair.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "no BUFx4f_ASAP7_75t_L master"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# One row clear of the lane, where the rows start after the macro halo
set clearance [expr {2 * $row_height}]

set buffers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match probe_* $port]} continue

  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "probe port $port drives [llength $loads] pins, expected one lane pin"
  }
  set load [lindex $loads 0]
  set lane [$load getInst]
  if {[[$lane getMaster] getName] ne "bsd_lane"} {
    error "probe port $port drives [$lane getName], not a lane"
  }

  set stem [string map {[ _ ] ""} $port]
  set buffer   [odb::dbInst_create $block $master ${stem}_buf]
  set lane_net [odb::dbNet_create $block ${stem}_lane]
  $net setDoNotTouch 0
  $load disconnect
  $load connect $lane_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lane_net
  $net setDoNotTouch 1

  # Pins on the lane's north edge face a south-row lane's strip side
  set pin_box  [$load getBBox]
  set lane_box [$lane getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  if {[$lane_box yMax] - [$pin_box yMax] < [$pin_box yMin] - [$lane_box yMin]} {
    set y [expr {[$lane_box yMax] + $clearance}]
  } else {
    set y [expr {[$lane_box yMin] - $clearance - [$master getHeight]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}

if {[llength $buffers] != 272} {
  error "[llength $buffers] probe buffers placed, expected 272"
}
puts "Probe buffers: [llength $buffers] at the lanes' pins"

global_connect
