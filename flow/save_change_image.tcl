source flow/save_image_setup.tcl

# the nets that the change added and the spares that it took, highlighted over the part of the block they span
foreach pattern [split $::env(CHANGE_NETS) " "] {
  select -type Net -name $pattern -highlight 0
}
foreach pattern [split $::env(CHANGE_CELLS) " "] {
  select -type Inst -name $pattern -highlight 1
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) $::env(IMAGE)
