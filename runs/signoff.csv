name,figure,value
wulfenite_l1d,bench_clean_store_throughput_pct,50
wulfenite_l1d,bench_cycles,6382
wulfenite_l1d,bench_load_to_use_cycles,5
wulfenite_l1d,bench_throughput_pct,100
wulfenite_l1d,bench_workload_end_ns,5601
wulfenite_l1d,bench_workload_start_ns,1151
wulfenite_l1d,cell_area_um2,6897.78
wulfenite_l1d,core_area_um2,63548.5
wulfenite_l1d,die_area_um2,65875.2
wulfenite_l1d,die_aspect_ratio,1.96578
wulfenite_l1d,excepted_endpoints,0
wulfenite_l1d,exceptions,2
wulfenite_l1d,hold_slack_ns,0.01021
wulfenite_l1d,period_ns,1.111
wulfenite_l1d,power_mw,160.258
wulfenite_l1d,setup_slack_ns,0.032226
wulfenite_l1d,synth_cells,39314
wulfenite_l1d,timed_endpoints,37978
wulfenite_l1d,wire_length_um,660953
wulfenite_l1d_1ghz,bench_clean_store_throughput_pct,50
wulfenite_l1d_1ghz,bench_cycles,6939
wulfenite_l1d_1ghz,bench_forward_load_to_use_cycles,10
wulfenite_l1d_1ghz,bench_load_to_use_cycles,5
wulfenite_l1d_1ghz,bench_throughput_pct,100
wulfenite_l1d_1ghz,bench_workload_end_ns,4955
wulfenite_l1d_1ghz,bench_workload_start_ns,950
wulfenite_l1d_1ghz,cell_area_um2,7467.39
wulfenite_l1d_1ghz,core_area_um2,63548.5
wulfenite_l1d_1ghz,die_area_um2,65875.2
wulfenite_l1d_1ghz,die_aspect_ratio,1.96578
wulfenite_l1d_1ghz,excepted_endpoints,0
wulfenite_l1d_1ghz,exceptions,2
wulfenite_l1d_1ghz,hold_slack_ns,0.006431
wulfenite_l1d_1ghz,period_ns,1
wulfenite_l1d_1ghz,power_mw,178.831
wulfenite_l1d_1ghz,setup_slack_ns,0.020487
wulfenite_l1d_1ghz,synth_cells,42388
wulfenite_l1d_1ghz,timed_endpoints,39300
wulfenite_l1d_1ghz,wire_length_um,720588
wulfenite_l1d_compact,bench_clean_store_throughput_pct,50
wulfenite_l1d_compact,bench_cycles,6939
wulfenite_l1d_compact,bench_forward_load_to_use_cycles,10
wulfenite_l1d_compact,bench_load_to_use_cycles,5
wulfenite_l1d_compact,bench_throughput_pct,100
wulfenite_l1d_compact,bench_workload_end_ns,5505
wulfenite_l1d_compact,bench_workload_start_ns,1055
wulfenite_l1d_compact,cell_area_um2,7410.01
wulfenite_l1d_compact,core_area_um2,55028.7
wulfenite_l1d_compact,die_area_um2,57197.5
wulfenite_l1d_compact,die_aspect_ratio,1.97683
wulfenite_l1d_compact,excepted_endpoints,0
wulfenite_l1d_compact,exceptions,2
wulfenite_l1d_compact,hold_slack_ns,0.010376
wulfenite_l1d_compact,period_ns,1.111
wulfenite_l1d_compact,power_mw,160.739
wulfenite_l1d_compact,setup_slack_ns,0.05332
wulfenite_l1d_compact,synth_cells,42388
wulfenite_l1d_compact,timed_endpoints,39300
wulfenite_l1d_compact,wire_length_um,714460
wulfenite_l1d_compact_1ghz,bench_clean_store_throughput_pct,50
wulfenite_l1d_compact_1ghz,bench_cycles,6939
wulfenite_l1d_compact_1ghz,bench_forward_load_to_use_cycles,10
wulfenite_l1d_compact_1ghz,bench_load_to_use_cycles,5
wulfenite_l1d_compact_1ghz,bench_throughput_pct,100
wulfenite_l1d_compact_1ghz,bench_workload_end_ns,4955
wulfenite_l1d_compact_1ghz,bench_workload_start_ns,950
wulfenite_l1d_compact_1ghz,cell_area_um2,7410.01
wulfenite_l1d_compact_1ghz,core_area_um2,55028.7
wulfenite_l1d_compact_1ghz,die_area_um2,57197.5
wulfenite_l1d_compact_1ghz,die_aspect_ratio,1.97683
wulfenite_l1d_compact_1ghz,excepted_endpoints,0
wulfenite_l1d_compact_1ghz,exceptions,2
wulfenite_l1d_compact_1ghz,hold_slack_ns,0.010376
wulfenite_l1d_compact_1ghz,period_ns,1
wulfenite_l1d_compact_1ghz,power_mw,178.24
wulfenite_l1d_compact_1ghz,setup_slack_ns,0.01432
wulfenite_l1d_compact_1ghz,synth_cells,42388
wulfenite_l1d_compact_1ghz,timed_endpoints,39300
wulfenite_l1d_compact_1ghz,wire_length_um,714460
wulfenite_l1d_restart,bench_clean_store_throughput_pct,50
wulfenite_l1d_restart,bench_cycles,6939
wulfenite_l1d_restart,bench_forward_load_to_use_cycles,10
wulfenite_l1d_restart,bench_load_to_use_cycles,5
wulfenite_l1d_restart,bench_throughput_pct,100
wulfenite_l1d_restart,bench_workload_end_ns,5505
wulfenite_l1d_restart,bench_workload_start_ns,1055
wulfenite_l1d_restart,cell_area_um2,7467.39
wulfenite_l1d_restart,core_area_um2,63548.5
wulfenite_l1d_restart,die_area_um2,65875.2
wulfenite_l1d_restart,die_aspect_ratio,1.96578
wulfenite_l1d_restart,excepted_endpoints,0
wulfenite_l1d_restart,exceptions,2
wulfenite_l1d_restart,hold_slack_ns,0.006431
wulfenite_l1d_restart,period_ns,1.111
wulfenite_l1d_restart,power_mw,161.272
wulfenite_l1d_restart,setup_slack_ns,0.06427
wulfenite_l1d_restart,synth_cells,42388
wulfenite_l1d_restart,timed_endpoints,39300
wulfenite_l1d_restart,wire_length_um,720588
wulfenite_l1d_restart_eco_drill,bench_clean_store_throughput_pct,50
wulfenite_l1d_restart_eco_drill,bench_cycles,6939
wulfenite_l1d_restart_eco_drill,bench_forward_load_to_use_cycles,10
wulfenite_l1d_restart_eco_drill,bench_load_to_use_cycles,5
wulfenite_l1d_restart_eco_drill,bench_throughput_pct,100
wulfenite_l1d_restart_eco_drill,bench_workload_end_ns,4955
wulfenite_l1d_restart_eco_drill,bench_workload_start_ns,950
wulfenite_l1d_restart_eco_drill,cell_area_um2,7266.19
wulfenite_l1d_restart_eco_drill,core_area_um2,63548.5
wulfenite_l1d_restart_eco_drill,die_area_um2,65875.2
wulfenite_l1d_restart_eco_drill,die_aspect_ratio,1.96578
wulfenite_l1d_restart_eco_drill,excepted_endpoints,0
wulfenite_l1d_restart_eco_drill,exceptions,2
wulfenite_l1d_restart_eco_drill,hold_slack_ns,0.004829
wulfenite_l1d_restart_eco_drill,period_ns,1
wulfenite_l1d_restart_eco_drill,power_mw,178.302
wulfenite_l1d_restart_eco_drill,setup_slack_ns,0.004466
wulfenite_l1d_restart_eco_drill,synth_cells,41680
wulfenite_l1d_restart_eco_drill,timed_endpoints,39300
wulfenite_l1d_restart_eco_drill,wire_length_um,696845
