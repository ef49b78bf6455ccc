name,figure,value
eco_collision_flag,bench_array_macs_per_cycle,64
eco_collision_flag,bench_schur128_cycles,2161
eco_collision_flag,bench_schur_cycles,4209
eco_collision_flag,cell_area_um2,7278.82
eco_collision_flag,core_area_um2,132244
eco_collision_flag,die_area_um2,135419
eco_collision_flag,excepted_endpoints,174
eco_collision_flag,exceptions,17
eco_collision_flag,hold_slack_ns,0.00684
eco_collision_flag,max_delays_ns,1.25
eco_collision_flag,period_ns,1.25
eco_collision_flag,power_mw,174.621
eco_collision_flag,setup_slack_ns,0.027847
eco_collision_flag,synth_cells,36857
eco_collision_flag,timed_endpoints,41996
eco_collision_flag,wire_length_um,953641
lu_engine,bench_array_macs_per_cycle,64
lu_engine,bench_schur128_cycles,2161
lu_engine,bench_schur_cycles,4209
lu_engine,cell_area_um2,7304.38
lu_engine,core_area_um2,132244
lu_engine,die_area_um2,135419
lu_engine,excepted_endpoints,162
lu_engine,exceptions,17
lu_engine,hold_slack_ns,0.007036
lu_engine,max_delays_ns,1.25
lu_engine,period_ns,1.25
lu_engine,power_mw,174.594
lu_engine,setup_slack_ns,0.028877
lu_engine,synth_cells,36851
lu_engine,timed_endpoints,41714
lu_engine,wire_length_um,949108
lu_tile,cell_area_um2,1651.21
lu_tile,core_area_um2,2860.86
lu_tile,die_area_um2,3096.59
lu_tile,excepted_endpoints,0
lu_tile,exceptions,4
lu_tile,hold_slack_ns,0.014831
lu_tile,period_ns,1.25
lu_tile,power_mw,5.89816
lu_tile,setup_slack_ns,0.016037
lu_tile,synth_cells,12303
lu_tile,timed_endpoints,4168
lu_tile,wire_length_um,57507.6
