source flow/read_slow_corner.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# the paths that cross the zones, first with the placement's estimate of their wires
estimate_parasitics -placement
puts "zone paths at placement"
source scripts/zone_paths.tcl

# trial route of the placement before the clock tree, to show that the macro pins and the pin edges are reachable
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/5_0_groute_congestion.rpt
write_global_route_segments $::env(RESULTS_DIR)/5_0_groute.segments

estimate_parasitics -global_routing
puts "zone paths at global route"
source scripts/zone_paths.tcl
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}

write_db $::env(RESULTS_DIR)/5_0_groute.odb
write_def $::env(RESULTS_DIR)/5_0_groute.def
