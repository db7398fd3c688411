source flow/read_corners.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PARASITICS)
}

# the worst setup at SS and hold at FF through each input pin that the change connected
set margin $::env(HOLD_SLACK_MARGIN)
set short 0
set seen [dict create]
foreach line [split [string trim [read [open $::env(ECO_CONNECTIONS_TABLE)]]] "\n"] {
  lassign [split $line "\t"] name pin_name
  if {[dict exists $seen $name/$pin_name]} {
    continue
  }
  dict set seen $name/$pin_name 1
  set pin [get_pins [string map {\\ {}} $name]/$pin_name]
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set setup {}
  set hold {}
  set paths [find_timing_paths -through $pin -path_delay max -corner slow]
  if {[llength $paths] > 0} {
    set setup [get_property [lindex $paths 0] slack]
  }
  set paths [find_timing_paths -through $pin -path_delay min -corner fast]
  if {[llength $paths] > 0} {
    set hold [get_property [lindex $paths 0] slack]
  }
  set flag {}
  if {$hold ne "" && $hold < $margin} {
    set flag "  under the hold margin"
    incr short
  }
  puts [format "eco timing: %-40s setup SS %8s hold FF %8s%s" [get_full_name $pin] \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $flag]
}
puts "eco timing: $short pins under the hold margin of $::env(HOLD_SLACK_MARGIN) ps in [file tail $::env(SDC_FILE)]"
