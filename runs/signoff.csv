name,figure,value
iqe,bench_block_cycles,1024
iqe,bench_moment_latency_cycles,8
iqe,bench_update_interval_max_cycles,1024
iqe,bench_update_latency_max_cycles,1024
iqe,bench_update_latency_min_cycles,1024
iqe,cell_area_um2,9427.3
iqe,core_area_um2,30002.6
iqe,die_area_um2,30776.9
iqe,excepted_endpoints,76
iqe,exceptions,14
iqe,hold_slack_ns,0.009225
iqe,max_delays_ns,2.823
iqe,period_ns,0.941
iqe,power_mw,48.8226
iqe,setup_slack_ns,0.109615
iqe,synth_cells,51947
iqe,timed_endpoints,51674
iqe,wire_length_um,424208
