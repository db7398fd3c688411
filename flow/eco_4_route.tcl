source flow/read_corners.tcl
read_db $::env(ECO_INPUT_DB)
source flow/eco_changes.tcl
read_start_record
routing_layers

# every net that changed since the start is routed again, the rest keep their wires
remove_fillers
puts "eco route: [destroy_changed_wires] changed nets unwired"
global_route -start_incremental
global_route -end_incremental

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
# A pin can lose its access point to the new cells, and the route then stops on a net that the edit did
# not touch. The nets of every cell within 5 um of a new or moved cell are then unwired and routed once more.
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco route: detailed route stopped ($message), the nets around the changed cells are routed again"
  set reach [ord::microns_to_dbu 5]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![unchanged_cell $inst] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach changed $boxes {
      if {[$box xMax] + $reach >= [$changed xMin] && [$box xMin] - $reach <= [$changed xMax]
          && [$box yMax] + $reach >= [$changed yMin] && [$box yMin] - $reach <= [$changed yMax]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: [dict size $nets] nets unwired around the changed cells"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route {*}$route_args
}

# antennas, and the route again where diodes came
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
report_changes route

write_db $::env(ECO_DB)

# the constraints for the stock flow's final steps, with the port budgets resolved on the changed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(ECO_SDC)
