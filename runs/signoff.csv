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
mxc_tall,bench_bwd_latency_cycles,5
mxc_tall,bench_tile_cycles,32
mxc_tall,cell_area_um2,6951.99
mxc_tall,core_area_um2,34421.2
mxc_tall,die_area_um2,35354.5
mxc_tall,excepted_endpoints,416
mxc_tall,exceptions,12
mxc_tall,hold_slack_ns,0.004438
mxc_tall,max_delays_ns,0.8
mxc_tall,outside_macro_power_mw,24.4072
mxc_tall,period_ns,0.8
mxc_tall,power_mw,88.6006
mxc_tall,setup_slack_ns,0.092175
mxc_tall,synth_cells,30575
mxc_tall,timed_endpoints,48678
mxc_tall,wire_length_um,495950
