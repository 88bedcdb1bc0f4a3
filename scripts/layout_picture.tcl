# ============================================================================
# layout_picture.tcl  Placement picture of a routed level, supplies hidden
# ============================================================================

# Runs in openroad -gui with PICTURE_ODB, PICTURE_PNG and PICTURE_WIDTH (in
# pixels). The supply grid and the signal wires are hidden, so that the
# standard cells, the lanes' abstracts and the SRAMs can be told apart.

read_db $::env(PICTURE_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
save_image -resolution $resolution $::env(PICTURE_PNG)
puts "Picture of [[ord::get_db_block] getName] written to $::env(PICTURE_PNG)"
