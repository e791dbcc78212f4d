run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_place_1,age_engine,global placement,-4390.3,-4712518.1,27.7,,,,top_place_1.rst
top_place_2,age_engine,global placement,-1331.4,-520967.7,27.8,,,,top_place_1.rst
top_place_3,age_engine,global placement,-175.9,-113520.8,27.7,,,,top_place_1.rst
top_place_4,age_engine,global placement,-16.5,-26.7,27.7,,,,top_place_1.rst
top_place_5,age_engine,global placement,28.7,0.0,18.7,,,2088,top_place_1.rst
partition_place_1,age_partition,global placement,-111.0,-1867.9,-10.2,,,5767,partition_place_1.rst
partition_place_2,age_partition,global placement,-30.5,-39.5,-8.1,,,5757,partition_place_1.rst
partition_place_3,age_partition,global placement,-85.7,-1355.6,-7.7,,,5772,partition_place_1.rst
partition_place_4,age_partition,global placement,25.3,0.0,-9.1,,,4432,partition_place_1.rst
partition_place_5,age_partition,global placement,-79.9,-1135.1,-11.0,,,4487,partition_place_1.rst
partition_place_6,age_partition,global placement,-53.2,-150.6,-9.7,0,,4452,partition_place_1.rst
top_place_6,age_engine,global placement,13.7,0.0,27.2,,,2337,top_place_1.rst
top_place_7,age_engine,global placement,10.9,0.0,27.3,,,,top_place_1.rst
partition_route_1,age_partition,detailed route,,,,0,348,,partition_route_1.rst
partition_route_2,age_partition,detailed route,,,,0,1153,,partition_route_1.rst
partition_route_3,age_partition,detailed route,,,,0,35,,partition_route_1.rst
partition_route_4,age_partition,sign-off,-8.1,-8.1,5.0,0,0,4549,partition_route_1.rst
partition_route_5,age_partition,sign-off,29.7,0.0,-1.6,0,0,4576,partition_route_1.rst
partition_close_1,age_partition,detailed route,,,,0,23,,partition_close_1.rst
partition_close_2,age_partition,sign-off,59.8,0.0,4.4,0,0,4644,partition_close_1.rst
top_place_8,age_engine,global placement,36.1,0.0,35.0,,,,top_route_1.rst
top_route_1,age_engine,global route,-825.0,,-389.9,0,,,top_route_1.rst
top_route_2,age_engine,detailed route,10.2,0.0,0.8,0,37,,top_route_1.rst
top_route_3,age_engine,final,-12.8,-72.5,-9.4,0,0,,top_route_1.rst
top_route_4,age_engine,final,-16.9,-93.5,0.5,0,0,,top_route_1.rst
top_route_5,age_engine,final,-14.7,-53.7,0.8,0,0,,top_route_1.rst
top_route_6,age_engine,final,-48.6,-536.3,-1.3,0,0,,top_route_1.rst
top_route_7,age_engine,final,-869.2,-757728.3,-21.7,0,0,,top_route_1.rst
top_route_8,age_engine,sign-off,-61.0,-80.4,-2.1,0,0,2308,top_route_1.rst
top_route_9,age_engine,final,-85.1,-393.1,1.1,0,0,,top_route_1.rst
top_route_10,age_engine,sign-off,-14.3,-51.3,-4.4,0,0,2246,top_route_1.rst
partition_close_4,age_partition,sign-off,71.2,0.0,-4.7,0,0,4643,partition_close_1.rst
partition_close_5,age_partition,sign-off,32.2,0.0,-3.8,0,0,4661,partition_close_1.rst
partition_close_6,age_partition,sign-off,32.2,0.0,11.8,0,0,4704,partition_close_1.rst
top_route_11,age_engine,final,-49.4,-239.1,6.8,0,0,,top_route_2.rst
top_route_12,age_engine,final,-10.4,-42.6,6.7,0,0,,top_route_2.rst
top_route_13,age_engine,sign-off,-1.9,-1.9,7.9,0,0,2316,top_route_2.rst
top_route_14,age_engine,sign-off,9.7,0.0,7.1,0,0,2424,top_route_2.rst
signoff_full_1,age_partition,sign-off,32.2,0.0,11.8,0,0,4704,signoff_full_1.rst
signoff_full_1,age_engine,sign-off,9.7,0.0,7.1,0,0,2424,signoff_full_1.rst
partition_close_7,age_partition,sign-off,68.7,0.0,11.8,0,0,4682,outline_1.rst
top_route_15,age_engine,sign-off,12.6,0.0,4.2,0,0,2258,outline_1.rst
partition_close_8,age_partition,sign-off slack,53.9,0.0,12.3,,,,outline_1.rst
top_route_16,age_engine,final report,-0.3,,,0,,,outline_1.rst
top_route_20,age_engine,sign-off slack,3.4,0.0,3.0,,,,outline_1.rst
confirm_partition_1,age_partition_confirm,final report,35.6,,12.2,0,0,5152,drop_layout_1.rst
confirm_top_1,age_engine_confirm,final report,-90.7,,4.2,0,0,,drop_layout_1.rst
confirm_top_3,age_engine_confirm,final report,-71.4,,,0,,,drop_layout_1.rst
confirm_top_4,age_engine_confirm,final report,-58.0,,5.7,0,,,drop_layout_1.rst
confirm_top_5,age_engine_confirm,final report,-104.5,,-6.4,0,,,drop_layout_1.rst
signoff_full_2,age_partition,sign-off,53.9,0.0,12.3,0,0,4615,signoff_full_2.rst
signoff_full_2,age_engine,sign-off,3.4,0.0,3.0,0,0,2373,signoff_full_2.rst
signoff_full_2,age_partition_confirm,sign-off,48.1,0.0,11.8,0,0,5417,signoff_full_2.rst
signoff_full_2,age_engine_confirm,sign-off,-89.5,-3926,-4.7,0,0,3299,signoff_full_2.rst
confirm_top_6,age_engine_confirm,final report,-31.5,-314.7,,,,,drop_layout_2.rst
confirm_top_7,age_engine_confirm,final report,-5.2,-7.6,,,,,drop_layout_2.rst
confirm_top_7,age_engine_confirm,sign-off slack,-10.5,-35.4,6.5,,,,drop_layout_2.rst
confirm_top_8,age_engine_confirm,final report,-34.0,-487.9,,,,,drop_layout_2.rst
confirm_top_9,age_engine_confirm,final report,10.0,0.0,,,,,drop_layout_2.rst
confirm_top_9,age_engine_confirm,sign-off slack,14.6,0.0,7.1,,,,drop_layout_2.rst
confirm_top_10,age_engine_confirm,final report,21.1,0.0,,,,,drop_layout_2.rst
confirm_top_10,age_engine_confirm,sign-off slack,18.5,0.0,2.4,,,,drop_layout_2.rst
confirm_top_11,age_engine_confirm,final report,-43.7,-197.3,,,,,drop_layout_2.rst
confirm_top_12,age_engine_confirm,final report,21.1,0.0,,,,,drop_layout_2.rst
signoff_full_3,age_partition,sign-off,53.9,0.0,12.3,0,0,4615,signoff_full_3.rst
signoff_full_3,age_engine,sign-off,3.4,0.0,3.0,0,0,2373,signoff_full_3.rst
signoff_full_3,age_partition_confirm,sign-off,43.5,0.0,11.8,0,0,5424,signoff_full_3.rst
signoff_full_3,age_engine_confirm,sign-off,18.5,0.0,2.4,0,0,3175,signoff_full_3.rst
signoff_full_4,age_partition,sign-off,53.9,0.0,12.3,0,0,4615,signoff_full_4.rst
signoff_full_4,age_engine,sign-off,3.4,0.0,3.0,0,0,2373,signoff_full_4.rst
signoff_full_4,age_partition_confirm,sign-off,43.5,0.0,11.8,0,0,5424,signoff_full_4.rst
signoff_full_4,age_engine_confirm,sign-off,18.5,0.0,2.4,0,0,3175,signoff_full_4.rst
signoff_full_5,age_partition,sign-off,53.9,0.0,12.3,0,0,4615,signoff_full_5.rst
signoff_full_5,age_engine,sign-off,3.4,0.0,3.0,0,0,2373,signoff_full_5.rst
signoff_full_5,age_partition_confirm,sign-off,43.5,0.0,11.8,0,0,5424,signoff_full_5.rst
signoff_full_5,age_engine_confirm,sign-off,10.1,0.0,4.7,0,0,3243,signoff_full_5.rst
area_recovery_1_0,age_partition_confirm,placement,13.8,0.0,,,,5152,area_recovery_1.rst
area_recovery_1_1a,age_partition_confirm,placement,-332.0,-310708.0,,,,4931,area_recovery_1.rst
area_recovery_1_1a,age_partition_confirm,global route,-39.3,-94.4,12.0,,,5394,area_recovery_1.rst
area_recovery_1_1b,age_partition_confirm,placement,,,,,,5167,area_recovery_1.rst
area_recovery_1_1c,age_partition_confirm,placement,57.4,0.0,,,,5073,area_recovery_1.rst
area_recovery_1_2,age_partition_confirm,placement,44.6,0.0,,,,5048,area_recovery_1.rst
area_recovery_1_2,age_partition_confirm,global route,35.4,0.0,12.0,,,5243,area_recovery_1.rst
area_recovery_1_2c,age_partition_confirm,placement,-97.9,-97.9,,,,5028,area_recovery_1.rst
area_recovery_1_2c,age_partition_confirm,global route,29.9,0.0,12.0,,,5292,area_recovery_1.rst
area_recovery_1_2d,age_partition_confirm,placement,24.4,0.0,,,,5019,area_recovery_1.rst
area_recovery_1_2d,age_partition_confirm,global route,37.1,0.0,12.0,,,5242,area_recovery_1.rst
area_recovery_1_2e,age_partition_confirm,placement,-8.3,-9.1,,,,5015,area_recovery_1.rst
area_recovery_1_2e,age_partition_confirm,global route,23.9,0.0,12.0,,,5291,area_recovery_1.rst
area_recovery_1_2f,age_partition_confirm,placement,38.1,0.0,,,,4982,area_recovery_1.rst
area_recovery_1_2f,age_partition_confirm,global route,16.3,0.0,12.0,,,5222,area_recovery_1.rst
area_recovery_1_2g,age_partition_confirm,placement,7.1,0.0,,,,5014,area_recovery_1.rst
area_recovery_1_2g,age_partition_confirm,global route,35.8,0.0,12.0,,,5328,area_recovery_1.rst
area_recovery_1_2h,age_partition_confirm,placement,64.6,0.0,,,,4950,area_recovery_1.rst
area_recovery_1_2h,age_partition_confirm,global route,31.9,0.0,12.0,,,5246,area_recovery_1.rst
area_recovery_1_3,age_partition_confirm,placement,42.4,0.0,,,,5147,area_recovery_1.rst
drop_layout_3_t1,age_engine_confirm,final,-47.4,-648.5,,,,,drop_layout_3.rst
drop_layout_3_t2,age_engine_confirm,final,-38.1,-38.1,-0.9,,,,drop_layout_3.rst
drop_layout_3_t2,age_engine_confirm,sign-off slack,-25.5,-45.9,,,,,drop_layout_3.rst
drop_layout_3_t4,age_engine_confirm,final,3.2,0.0,5.5,,,,drop_layout_3.rst
drop_layout_3_t4,age_engine_confirm,sign-off slack,-6.2,-39.7,5.0,,,,drop_layout_3.rst
drop_layout_3_t5,age_engine_confirm,final,-2.8,,5.1,,,,drop_layout_3.rst
drop_layout_3_t5,age_engine_confirm,sign-off slack,-4.6,-11.3,4.9,,,,drop_layout_3.rst
drop_layout_3_t6,age_engine_confirm,final,-164.0,,5.1,,,,drop_layout_3.rst
drop_layout_3_t6,age_engine_confirm,sign-off slack,-154.4,-157.9,5.0,,,,drop_layout_3.rst
drop_layout_3_t7,age_engine_confirm,final,4.1,0.0,6.0,,,,drop_layout_3.rst
drop_layout_3_t7,age_engine_confirm,sign-off slack,2.8,0.0,4.5,,,,drop_layout_3.rst
signoff_full_6,age_partition,sign-off,53.9,0.0,12.3,0,0,4615,signoff_full_6.rst
signoff_full_6,age_engine,sign-off,3.4,0.0,3.0,0,0,2373,signoff_full_6.rst
signoff_full_6,age_partition_confirm,sign-off,57.1,0.0,12.7,0,0,5247,signoff_full_6.rst
signoff_full_6,age_engine_confirm,sign-off,2.8,0.0,4.5,0,0,3483,signoff_full_6.rst
signoff_full_7,age_partition,sign-off,53.9,0.0,12.3,0,0,4615,signoff_full_7.rst
signoff_full_7,age_engine,sign-off,3.4,0.0,3.0,0,0,2373,signoff_full_7.rst
signoff_full_7,age_partition_confirm,sign-off,57.1,0.0,12.7,0,0,5247,signoff_full_7.rst
signoff_full_7,age_engine_confirm,sign-off,2.8,0.0,4.5,0,0,3483,signoff_full_7.rst
