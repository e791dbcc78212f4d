name,figure,value
age_engine,bench_cycles,3072
age_engine,bench_pass_cycles,1024
age_engine,cell_area_um2,2423.62
age_engine,core_area_um2,145877
age_engine,die_area_um2,145877
age_engine,excepted_endpoints,412
age_engine,exceptions,16
age_engine,hold_slack_ns,0.007091
age_engine,max_delays_ns,10.8888
age_engine,period_ns,0.8888
age_engine,power_mw,673.511
age_engine,setup_slack_ns,0.009743
age_engine,synth_cells,10939
age_engine,timed_endpoints,13056
age_engine,wire_length_um,368850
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
