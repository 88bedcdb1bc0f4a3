# ============================================================================
# floorplan.tcl  Lane outline from the synthesized netlist
# ============================================================================

# The core holds the synthesized cells plus the growth of every DFFHQN into
# its SDFH twin at LANE_UTILIZATION, in a rectangle of LANE_ASPECT
# (width over height). The few sequencer and synchronizer flops that stay
# unswapped are counted as swapped, which adds under 0.1% of area.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cell and scan area
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFH$drive$flavor]
    set scan_growth [expr {$scan_growth + [master_area $twin $dbu] - $area}]
    incr flop_count
  }
}

# Core rectangle
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set aspect      $::env(LANE_ASPECT)
set core_area   [expr {($cell_area + $scan_growth) / $utilization}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# Width in whole sites, height in pairs of rows so that both boundaries sit
# on the same rail.
set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]

# The outline is frozen with the RTL (plan 3.5), so a later RTL change keeps
# the lane's pins and the top's floorplan. The area figures above then give
# only the utilization.
if {[info exists ::env(LANE_CORE_UM)]} {
  lassign $::env(LANE_CORE_UM) core_width core_height
}

set margin      $::env(LANE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts "Lane outline"
puts [format "  synthesized cell area   %10.1f um2 (%d instances)" $cell_area [llength [$block getInsts]]]
puts [format "  scan growth             %10.1f um2 (%d DFFHQN to SDFH)" $scan_growth $flop_count]
puts [format "  core area at %4.1f%%     %10.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  core                    %10.3f x %.3f um (aspect %.3f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  die                     %10.3f x %.3f um" $die_width $die_height]
puts [format "  utilization on the grid %10.2f%%" [expr {100 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
