name,figure,value
iqe,bench_block_cycles,1024
iqe,bench_moment_latency_cycles,8
iqe,bench_update_interval_max_cycles,1024
iqe,bench_update_latency_max_cycles,1024
iqe,bench_update_latency_min_cycles,1024
iqe,cell_area_um2,9515.99
iqe,core_area_um2,30002.6
iqe,die_area_um2,30776.9
iqe,excepted_endpoints,76
iqe,exceptions,14
iqe,hold_slack_ns,0.009249
iqe,max_delays_ns,2.823
iqe,period_ns,0.941
iqe,power_mw,34.0296
iqe,setup_slack_ns,0.097908
iqe,synth_cells,52688
iqe,timed_endpoints,50756
iqe,wire_length_um,425193
iqe_1g2,bench_block_cycles,1024
iqe_1g2,bench_moment_latency_cycles,8
iqe_1g2,bench_update_interval_max_cycles,1024
iqe_1g2,bench_update_latency_max_cycles,1024
iqe_1g2,bench_update_latency_min_cycles,1024
iqe_1g2,cell_area_um2,9589.51
iqe_1g2,core_area_um2,30002.6
iqe_1g2,die_area_um2,30776.9
iqe_1g2,excepted_endpoints,76
iqe_1g2,exceptions,14
iqe_1g2,hold_slack_ns,0.009005
iqe_1g2,max_delays_ns,2.499
iqe_1g2,period_ns,0.833
iqe_1g2,power_mw,38.4429
iqe_1g2,setup_slack_ns,0.034557
iqe_1g2,synth_cells,53203
iqe_1g2,timed_endpoints,50746
iqe_1g2,wire_length_um,420467
iqe_h1,bench_block_cycles,1024
iqe_h1,bench_moment_latency_cycles,8
iqe_h1,bench_update_interval_max_cycles,1024
iqe_h1,bench_update_latency_max_cycles,1024
iqe_h1,bench_update_latency_min_cycles,1024
iqe_h1,cell_area_um2,9769.05
iqe_h1,core_area_um2,26991.3
iqe_h1,die_area_um2,27725.9
iqe_h1,excepted_endpoints,76
iqe_h1,exceptions,14
iqe_h1,hold_slack_ns,0.009108
iqe_h1,max_delays_ns,2.823
iqe_h1,period_ns,0.941
iqe_h1,power_mw,30.8671
iqe_h1,setup_slack_ns,0.106706
iqe_h1,synth_cells,52887
iqe_h1,timed_endpoints,52024
iqe_h1,wire_length_um,423034
iqe_l2,bench_block_cycles,512
iqe_l2,bench_moment_latency_cycles,8
iqe_l2,bench_update_interval_max_cycles,1024
iqe_l2,bench_update_latency_max_cycles,1024
iqe_l2,bench_update_latency_min_cycles,1024
iqe_l2,cell_area_um2,10436
iqe_l2,core_area_um2,31505.8
iqe_l2,die_area_um2,32299.1
iqe_l2,excepted_endpoints,76
iqe_l2,exceptions,14
iqe_l2,hold_slack_ns,0.009236
iqe_l2,max_delays_ns,2.823
iqe_l2,period_ns,0.941
iqe_l2,power_mw,30.4218
iqe_l2,setup_slack_ns,0.092965
iqe_l2,synth_cells,57962
iqe_l2,timed_endpoints,53248
iqe_l2,wire_length_um,460660
