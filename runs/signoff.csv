name,figure,value
age_partition,bench_cycles,4199
age_partition,bench_hit_drops,484
age_partition,bench_hits_offered,16796
age_partition,bench_pass_cycles,1024
age_partition,cell_area_um2,4704.34
age_partition,core_area_um2,13832.3
age_partition,die_area_um2,14408.8
age_partition,excepted_endpoints,236
age_partition,exceptions,16
age_partition,hold_slack_ns,0.011795
age_partition,max_delays_ns,0.8888
age_partition,period_ns,0.8888
age_partition,power_mw,83.4155
age_partition,setup_slack_ns,0.032246
age_partition,synth_cells,32210
age_partition,timed_endpoints,23342
age_partition,wire_length_um,365641
