# ============================================================================
# layout_picture.tcl  Placement picture of a routed level, supplies hidden
# ============================================================================

# Runs in openroad with PICTURE_ODB, PICTURE_PNG and PICTURE_WIDTH (in
# pixels). The supply grid, the signal wires and the fill are hidden, so
# that the standard cells, the lanes' abstracts and the SRAMs can be told
# apart. The view is drawn by the GUI, which runs the commands below and
# closes again.

read_db $::env(PICTURE_ODB)

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::picture_resolution [expr {$width / $::env(PICTURE_WIDTH)}]

gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false

if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
puts "Picture of [[ord::get_db_block] getName] written to $::env(PICTURE_PNG)"
