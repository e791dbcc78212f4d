name,figure,value
age_engine,bench_cycles,3072
age_engine,bench_pass_cycles,1024
age_engine,cell_area_um2,2373.23
age_engine,core_area_um2,146400
age_engine,die_area_um2,146400
age_engine,excepted_endpoints,412
age_engine,exceptions,16
age_engine,hold_slack_ns,0.003001
age_engine,max_delays_ns,10.8888
age_engine,period_ns,0.8888
age_engine,power_mw,222.462
age_engine,setup_slack_ns,0.003436
age_engine,synth_cells,10987
age_engine,timed_endpoints,13056
age_engine,wire_length_um,369687
age_engine_confirm,bench_confirm_pass_cycles,1280
age_engine_confirm,bench_cycles,3414
age_engine_confirm,bench_pass_cycles,1024
age_engine_confirm,bench_spread_pass_cycles,1280
age_engine_confirm,bench_workload_pass_cycles,1124
age_engine_confirm,cell_area_um2,3482.83
age_engine_confirm,core_area_um2,146400
age_engine_confirm,die_area_um2,146400
age_engine_confirm,excepted_endpoints,508
age_engine_confirm,exceptions,16
age_engine_confirm,hold_slack_ns,0.004477
age_engine_confirm,max_delays_ns,10.8888
age_engine_confirm,period_ns,0.8888
age_engine_confirm,power_mw,228.249
age_engine_confirm,setup_slack_ns,0.002779
age_engine_confirm,synth_cells,16572
age_engine_confirm,timed_endpoints,18880
age_engine_confirm,wire_length_um,424835
age_partition,bench_cycles,4199
age_partition,bench_hit_drops,484
age_partition,bench_hits_offered,16796
age_partition,bench_pass_cycles,1024
age_partition,cell_area_um2,4615.31
age_partition,core_area_um2,13956.2
age_partition,die_area_um2,14533.3
age_partition,excepted_endpoints,236
age_partition,exceptions,16
age_partition,hold_slack_ns,0.012282
age_partition,max_delays_ns,0.8888
age_partition,period_ns,0.8888
age_partition,power_mw,27.0519
age_partition,setup_slack_ns,0.053859
age_partition,synth_cells,32428
age_partition,timed_endpoints,23330
age_partition,wire_length_um,362954
age_partition_confirm,bench_cycles,4199
age_partition_confirm,bench_hit_drops,515
age_partition_confirm,bench_hits_offered,16796
age_partition_confirm,bench_pass_cycles,1078
age_partition_confirm,cell_area_um2,5247.24
age_partition_confirm,core_area_um2,13956.2
age_partition_confirm,die_area_um2,14533.3
age_partition_confirm,excepted_endpoints,364
age_partition_confirm,exceptions,16
age_partition_confirm,hold_slack_ns,0.012667
age_partition_confirm,max_delays_ns,0.8888
age_partition_confirm,period_ns,0.8888
age_partition_confirm,power_mw,27.6892
age_partition_confirm,setup_slack_ns,0.057098
age_partition_confirm,synth_cells,33023
age_partition_confirm,timed_endpoints,28792
age_partition_confirm,wire_length_um,380783
