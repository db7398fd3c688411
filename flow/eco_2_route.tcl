read_db $::env(ECO_INPUT_DB)

# the flow's layers and adjustment; trunk nets keep their wires, and the changed nets are leaves or signals
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# every net whose pins changed is routed again, and the rest keep their wires
set block [ord::get_db_block]
set stream [open $::env(ECO_WORK)/changed_nets.txt]
set unwired 0
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
close $stream
puts "eco route: $unwired changed nets unwired"

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# no diode may be added, so a violation stops the change
if {[check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]} {
  error "eco route: antenna violations on the changed nets, and no diode may be added"
}
global_connect

write_db $::env(ECO_DB)
