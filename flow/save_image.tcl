set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(SHOW_SUPPLY)] && $::env(SHOW_SUPPLY)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(SHOW_SUPPLY)] && $::env(SHOW_SUPPLY)}]
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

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
