name,figure,value
manghen_zns,bench_cycles,10320
manghen_zns,bench_hit_latency_cycles,5
manghen_zns,bench_map_ops_in_window_per_kcycle,500
manghen_zns,bench_map_ops_per_kcycle,500
manghen_zns,cell_area_um2,11912.7
manghen_zns,core_area_um2,41153.1
manghen_zns,die_area_um2,42949.4
manghen_zns,excepted_endpoints,328
manghen_zns,exceptions,7
manghen_zns,hold_slack_ns,0.004384
manghen_zns,max_delays_ns,1.111
manghen_zns,period_ns,1.111
manghen_zns,power_mw,145.866
manghen_zns,setup_slack_ns,0.053955
manghen_zns,synth_cells,46096
manghen_zns,timed_endpoints,67750
manghen_zns,wire_length_um,652729
