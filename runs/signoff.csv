name,figure,value
mxc,bench_bwd_latency_cycles,5
mxc,bench_tile_cycles,32
mxc,cell_area_um2,6984.69
mxc,core_area_um2,34344.4
mxc,die_area_um2,35420.8
mxc,excepted_endpoints,416
mxc,exceptions,12
mxc,hold_slack_ns,0.009785
mxc,max_delays_ns,0.8
mxc,outside_macro_power_mw,24.7199
mxc,period_ns,0.8
mxc,power_mw,88.8692
mxc,setup_slack_ns,0.08359
mxc,synth_cells,30575
mxc,timed_endpoints,48678
mxc,wire_length_um,466486
