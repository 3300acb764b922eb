name,figure,value
iqe,bench_block_cycles,1024
iqe,bench_moment_latency_cycles,8
iqe,bench_update_interval_max_cycles,1024
iqe,bench_update_latency_max_cycles,1024
iqe,bench_update_latency_min_cycles,1024
iqe,cell_area_um2,9763.69
iqe,core_area_um2,30002.6
iqe,die_area_um2,30776.9
iqe,excepted_endpoints,76
iqe,exceptions,12
iqe,hold_slack_ns,0.008325
iqe,max_delays_ns,0.941
iqe,period_ns,0.941
iqe,power_mw,48.9923
iqe,setup_slack_ns,-0.138665
iqe,synth_cells,51947
iqe,timed_endpoints,51694
iqe,wire_length_um,439455
