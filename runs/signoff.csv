name,figure,value
manghen_zns,bench_cycles,10320
manghen_zns,bench_hit_latency_cycles,5
manghen_zns,bench_map_ops_in_window_per_kcycle,500
manghen_zns,bench_map_ops_per_kcycle,500
manghen_zns,cell_area_um2,12183.6
manghen_zns,core_area_um2,41153.1
manghen_zns,die_area_um2,42949.4
manghen_zns,excepted_endpoints,328
manghen_zns,exceptions,7
manghen_zns,hold_slack_ns,0.005819
manghen_zns,max_delays_ns,1.111
manghen_zns,period_ns,1.111
manghen_zns,power_mw,147.774
manghen_zns,setup_slack_ns,0.126138
manghen_zns,synth_cells,47679
manghen_zns,timed_endpoints,69532
manghen_zns,wire_length_um,663044
manghen_zns_1ghz,bench_cycles,10575
manghen_zns_1ghz,bench_hit_latency_cycles,5
manghen_zns_1ghz,bench_map_ops_in_window_per_kcycle,500
manghen_zns_1ghz,bench_map_ops_per_kcycle,500
manghen_zns_1ghz,cell_area_um2,12183.6
manghen_zns_1ghz,core_area_um2,41153.1
manghen_zns_1ghz,die_area_um2,42949.4
manghen_zns_1ghz,excepted_endpoints,328
manghen_zns_1ghz,exceptions,7
manghen_zns_1ghz,hold_slack_ns,0.005819
manghen_zns_1ghz,max_delays_ns,1
manghen_zns_1ghz,period_ns,1
manghen_zns_1ghz,power_mw,163.97
manghen_zns_1ghz,setup_slack_ns,0.015138
manghen_zns_1ghz,synth_cells,47679
manghen_zns_1ghz,timed_endpoints,69532
manghen_zns_1ghz,wire_length_um,663044
manghen_zns_eco1,bench_cycles,10392
manghen_zns_eco1,bench_hit_latency_cycles,5
manghen_zns_eco1,bench_map_ops_in_window_per_kcycle,500
manghen_zns_eco1,bench_map_ops_per_kcycle,500
manghen_zns_eco1,cell_area_um2,12183.6
manghen_zns_eco1,core_area_um2,41153.1
manghen_zns_eco1,die_area_um2,42949.4
manghen_zns_eco1,excepted_endpoints,328
manghen_zns_eco1,exceptions,7
manghen_zns_eco1,hold_slack_ns,0.005805
manghen_zns_eco1,max_delays_ns,1.111
manghen_zns_eco1,period_ns,1.111
manghen_zns_eco1,power_mw,147.759
manghen_zns_eco1,setup_slack_ns,0.126692
manghen_zns_eco1,synth_cells,47397
manghen_zns_eco1,timed_endpoints,69544
manghen_zns_eco1,wire_length_um,665314
manghen_zns_eco1_1ghz,bench_cycles,10655
manghen_zns_eco1_1ghz,bench_hit_latency_cycles,5
manghen_zns_eco1_1ghz,bench_map_ops_in_window_per_kcycle,500
manghen_zns_eco1_1ghz,bench_map_ops_per_kcycle,500
manghen_zns_eco1_1ghz,cell_area_um2,12183.6
manghen_zns_eco1_1ghz,core_area_um2,41153.1
manghen_zns_eco1_1ghz,die_area_um2,42949.4
manghen_zns_eco1_1ghz,excepted_endpoints,328
manghen_zns_eco1_1ghz,exceptions,7
manghen_zns_eco1_1ghz,hold_slack_ns,0.005805
manghen_zns_eco1_1ghz,max_delays_ns,1
manghen_zns_eco1_1ghz,period_ns,1
manghen_zns_eco1_1ghz,power_mw,163.952
manghen_zns_eco1_1ghz,setup_slack_ns,0.015692
manghen_zns_eco1_1ghz,synth_cells,47397
manghen_zns_eco1_1ghz,timed_endpoints,69544
manghen_zns_eco1_1ghz,wire_length_um,665314
