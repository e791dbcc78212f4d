run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_place_1,age_engine,global placement,-4390.3,-4712518.1,27.7,,,,top_place_1.rst
top_place_2,age_engine,global placement,-1331.4,-520967.7,27.8,,,,top_place_1.rst
top_place_3,age_engine,global placement,-175.9,-113520.8,27.7,,,,top_place_1.rst
top_place_4,age_engine,global placement,-16.5,-26.7,27.7,,,,top_place_1.rst
top_place_5,age_engine,global placement,28.7,0.0,18.7,,,2088,top_place_1.rst
