name,figure,value
iqe,bench_block_cycles,1024
iqe,bench_moment_latency_cycles,8
iqe,bench_update_interval_max_cycles,1024
iqe,bench_update_latency_max_cycles,1024
iqe,bench_update_latency_min_cycles,1024
iqe,cell_area_um2,9640.03
iqe,core_area_um2,30002.6
iqe,die_area_um2,30776.9
iqe,excepted_endpoints,76
iqe,exceptions,14
iqe,hold_slack_ns,0.007813
iqe,max_delays_ns,2.823
iqe,period_ns,0.941
iqe,power_mw,49.4403
iqe,setup_slack_ns,0.087919
iqe,synth_cells,52113
iqe,timed_endpoints,51486
iqe,wire_length_um,428879
iqe_l2,bench_block_cycles,512
iqe_l2,bench_moment_latency_cycles,8
iqe_l2,bench_update_interval_max_cycles,1024
iqe_l2,bench_update_latency_max_cycles,1024
iqe_l2,bench_update_latency_min_cycles,1024
iqe_l2,cell_area_um2,10459.1
iqe_l2,core_area_um2,31505.8
iqe_l2,die_area_um2,32299.1
iqe_l2,excepted_endpoints,76
iqe_l2,exceptions,14
iqe_l2,hold_slack_ns,0.00765
iqe_l2,max_delays_ns,2.823
iqe_l2,period_ns,0.941
iqe_l2,power_mw,48.1326
iqe_l2,setup_slack_ns,0.080503
iqe_l2,synth_cells,57425
iqe_l2,timed_endpoints,53930
iqe_l2,wire_length_um,456534
