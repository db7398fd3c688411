name,figure,value
mxc,bench_bwd_latency_cycles,5
mxc,bench_tile_cycles,32
mxc,cell_area_um2,7125.42
mxc,core_area_um2,34344.4
mxc,die_area_um2,35420.8
mxc,excepted_endpoints,412
mxc,exceptions,12
mxc,hold_slack_ns,0.008177
mxc,max_delays_ns,0.8
mxc,outside_macro_power_mw,26.3211
mxc,period_ns,0.8
mxc,power_mw,90.4786
mxc,setup_slack_ns,0.069712
mxc,synth_cells,31578
mxc,timed_endpoints,48656
mxc,wire_length_um,466878
mxc_eco,bench_bwd_latency_cycles,5
mxc_eco,bench_tile_cycles,32
mxc_eco,cell_area_um2,7125.42
mxc_eco,core_area_um2,34344.4
mxc_eco,die_area_um2,35420.8
mxc_eco,excepted_endpoints,416
mxc_eco,exceptions,12
mxc_eco,hold_slack_ns,0.007979
mxc_eco,max_delays_ns,0.8
mxc_eco,outside_macro_power_mw,26.3281
mxc_eco,period_ns,0.8
mxc_eco,power_mw,90.4858
mxc_eco,setup_slack_ns,0.070912
mxc_eco,synth_cells,31056
mxc_eco,timed_endpoints,48664
mxc_eco,wire_length_um,467434
