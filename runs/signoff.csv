name,figure,value
mxc,bench_bwd_latency_cycles,5
mxc,bench_tile_cycles,32
mxc,cell_area_um2,6943.78
mxc,core_area_um2,34344.4
mxc,die_area_um2,35420.8
mxc,excepted_endpoints,408
mxc,exceptions,12
mxc,hold_slack_ns,0.009501
mxc,max_delays_ns,0.889
mxc,period_ns,0.889
mxc,power_mw,81.071
mxc,setup_slack_ns,0.102766
mxc,synth_cells,31674
mxc,timed_endpoints,48372
mxc,wire_length_um,462320
mxc_eco,bench_bwd_latency_cycles,5
mxc_eco,bench_tile_cycles,32
mxc_eco,cell_area_um2,6983.19
mxc_eco,core_area_um2,34344.4
mxc_eco,die_area_um2,35420.8
mxc_eco,excepted_endpoints,412
mxc_eco,exceptions,12
mxc_eco,hold_slack_ns,0.009494
mxc_eco,max_delays_ns,0.889
mxc_eco,outside_macro_power_mw,23.3472
mxc_eco,period_ns,0.889
mxc_eco,power_mw,81.1425
mxc_eco,setup_slack_ns,0.102766
mxc_eco,synth_cells,31689
mxc_eco,timed_endpoints,48656
mxc_eco,wire_length_um,464681
