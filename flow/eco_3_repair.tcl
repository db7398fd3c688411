source flow/read_corners.tcl
read_db $::env(ECO_INPUT_DB)
source flow/eco_changes.tcl
read_start_record

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
routing_layers

# the changed nets lose the wires that no longer fit their pins and take global routes, by which repair times them
puts "eco repair: [destroy_changed_wires] changed nets unwired"
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "eco repair before"

# Repair is held to the edit. Left free on a trial patch, setup repair resized 2,945 cells of the start along paths
# that met, and hold repair then padded 60 ends, so every cell and net of the start that the edit left alone is
# dont_touch meanwhile. Cells that drive a changed net stay free, so that they can be sized for their new loads.
set block [ord::get_db_block]
set free_nets [dict create]
foreach net [changed_nets] {
  dict set free_nets [$net getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![unchanged_cell $inst]} {
    continue
  }
  set drives_change 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $free_nets [[$iterm getNet] getName]]} {
      set drives_change 1
    }
  }
  if {!$drives_change} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco repair: [dict size $free_nets] changed nets and their drivers free, [llength $held] cells and nets held"

# repair as after the flow's global route
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup repair aims at the flow's margin, or at the start's worst slack where that is higher, so that the edit
# costs no setup slack where it can be had back on the cells that it changed.
set stream [open $::env(ECO_START_TIMING)]
set start_setup [string trim [read $stream]]
close $stream
set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), $start_setup)}]
puts "eco repair: setup margin $setup_margin ps, the start's worst setup slack $start_setup ps"
repair_timing -setup -setup_margin $setup_margin -verbose

# RVT buffers and delay cells for hold, as after the clock tree
unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

foreach object $held {
  $object setDoNotTouch 0
}
place_changed_cells
puts "eco repair: [destroy_changed_wires] changed nets unwired after repair"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "eco repair after"
report_changes repair

write_db $::env(ECO_DB)
