source flow/save_image_setup.tcl

# a whole-die area, since a viewer that has never been opened has no window size; a picture of a given width shows
# the macros and cells without their names and pins
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(IMAGE_WIDTH)]} {
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width $::env(IMAGE_WIDTH) -area $area $::env(IMAGE)
} else {
  save_image -resolution 0.2 -area $area $::env(IMAGE)
}
