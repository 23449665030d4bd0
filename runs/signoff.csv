name,figure,value
ulc_port,bench_cycles,17433
ulc_port,bench_cycles_per_subcarrier,4
ulc_port,bench_estimate_latency_cycles,31
ulc_port,bench_read_latency_cycles,18
ulc_port,cell_area_um2,6357.83
ulc_port,core_area_um2,14875.1
ulc_port,die_area_um2,15407
ulc_port,excepted_endpoints,2998
ulc_port,exceptions,22
ulc_port,hold_slack_ns,0.006275
ulc_port,max_delays_ns,3.9412
ulc_port,period_ns,0.9412
ulc_port,power_mw,33.04
ulc_port,setup_slack_ns,0.00437
ulc_port,synth_cells,40420
ulc_port,timed_endpoints,27659
ulc_port,wire_length_um,175235
ulc_port_eco1,bench_cycles,17433
ulc_port_eco1,bench_cycles_per_subcarrier,4
ulc_port_eco1,bench_estimate_latency_cycles,31
ulc_port_eco1,bench_read_latency_cycles,18
ulc_port_eco1,cell_area_um2,6385.22
ulc_port_eco1,core_area_um2,14875.1
ulc_port_eco1,die_area_um2,15407
ulc_port_eco1,excepted_endpoints,2974
ulc_port_eco1,exceptions,22
ulc_port_eco1,hold_slack_ns,0.00496
ulc_port_eco1,max_delays_ns,3.9412
ulc_port_eco1,period_ns,0.9412
ulc_port_eco1,power_mw,33.1085
ulc_port_eco1,setup_slack_ns,0.004516
ulc_port_eco1,synth_cells,40079
ulc_port_eco1,timed_endpoints,27505
ulc_port_eco1,wire_length_um,174228
ulc_top,bench_cycles,17433
ulc_top,bench_cycles_per_subcarrier,4
ulc_top,bench_estimate_latency_cycles,31
ulc_top,bench_read_latency_cycles,18
ulc_top,cell_area_um2,3280.85
ulc_top,core_area_um2,169745
ulc_top,die_area_um2,171639
ulc_top,excepted_endpoints,1470
ulc_top,exceptions,14
ulc_top,hold_slack_ns,0.010803
ulc_top,max_delays_ns,8.9412
ulc_top,period_ns,0.9412
ulc_top,power_mw,307.344
ulc_top,setup_slack_ns,0.107401
ulc_top,synth_cells,12060
ulc_top,timed_endpoints,21338
ulc_top,wire_length_um,675919
ulc_top_eco1,bench_cycles,17433
ulc_top_eco1,bench_cycles_per_subcarrier,4
ulc_top_eco1,bench_estimate_latency_cycles,31
ulc_top_eco1,bench_read_latency_cycles,18
ulc_top_eco1,cell_area_um2,3168.99
ulc_top_eco1,core_area_um2,169745
ulc_top_eco1,die_area_um2,171639
ulc_top_eco1,excepted_endpoints,1470
ulc_top_eco1,exceptions,14
ulc_top_eco1,hold_slack_ns,0.017098
ulc_top_eco1,max_delays_ns,8.9412
ulc_top_eco1,period_ns,0.9412
ulc_top_eco1,power_mw,307.38
ulc_top_eco1,setup_slack_ns,0.072135
ulc_top_eco1,synth_cells,12105
ulc_top_eco1,timed_endpoints,21310
ulc_top_eco1,wire_length_um,653762
