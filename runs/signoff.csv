name,figure,value
wulfenite_l1d,bench_clean_store_throughput_pct,50
wulfenite_l1d,bench_cycles,6490
wulfenite_l1d,bench_load_to_use_cycles,5
wulfenite_l1d,bench_throughput_pct,100
wulfenite_l1d,bench_workload_end_ns,5723
wulfenite_l1d,bench_workload_start_ns,1273
wulfenite_l1d,cell_area_um2,5804.05
wulfenite_l1d,core_area_um2,61820.6
wulfenite_l1d,die_area_um2,64126.3
wulfenite_l1d,excepted_endpoints,0
wulfenite_l1d,exceptions,2
wulfenite_l1d,hold_slack_ns,0.00525
wulfenite_l1d,period_ns,1.111
wulfenite_l1d,power_mw,158.444
wulfenite_l1d,setup_slack_ns,0.037881
wulfenite_l1d,synth_cells,35010
wulfenite_l1d,timed_endpoints,33326
wulfenite_l1d,wire_length_um,617339
