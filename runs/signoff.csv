name,figure,value
mxc,bench_bwd_latency_cycles,5
mxc,bench_tile_cycles,32
mxc,cell_area_um2,6943.94
mxc,core_area_um2,34344.4
mxc,die_area_um2,35420.8
mxc,excepted_endpoints,416
mxc,exceptions,12
mxc,hold_slack_ns,0.008609
mxc,max_delays_ns,0.8
mxc,outside_macro_power_mw,24.2993
mxc,period_ns,0.8
mxc,power_mw,88.4565
mxc,setup_slack_ns,0.088883
mxc,synth_cells,30550
mxc,timed_endpoints,48678
mxc,wire_length_um,466227
mxc_tall,bench_bwd_latency_cycles,5
mxc_tall,bench_tile_cycles,32
mxc_tall,cell_area_um2,7083.07
mxc_tall,core_area_um2,34421.2
mxc_tall,die_area_um2,35354.5
mxc_tall,excepted_endpoints,416
mxc_tall,exceptions,12
mxc_tall,hold_slack_ns,0.00722
mxc_tall,max_delays_ns,0.8
mxc_tall,outside_macro_power_mw,25.0712
mxc_tall,period_ns,0.8
mxc_tall,power_mw,89.2188
mxc_tall,setup_slack_ns,0.068906
mxc_tall,synth_cells,30550
mxc_tall,timed_endpoints,48678
mxc_tall,wire_length_um,508823
