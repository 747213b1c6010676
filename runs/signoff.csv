name,figure,value
tsu,bench_lane_cycles_per_triangle_view,3.998
tsu,cell_area_um2,27445.3
tsu,cell_power_mw,42.205
tsu,core_area_um2,48692.8
tsu,die_area_um2,50664.2
tsu,excepted_endpoints,4
tsu,exceptions,5
tsu,hold_slack_ns,0.004658
tsu,max_delays_ns,10.901
tsu,period_ns,0.901
tsu,power_mw,74.8269
tsu,setup_slack_ns,0.024759
tsu,synth_cells,152122
tsu,timed_endpoints,196824
tsu,wire_length_um,1.02954e+06
tsu_1250,bench_lane_cycles_per_triangle_view,3.998
tsu_1250,cell_area_um2,27389.3
tsu_1250,cell_power_mw,48.4877
tsu_1250,core_area_um2,48692.8
tsu_1250,die_area_um2,50664.2
tsu_1250,excepted_endpoints,4
tsu_1250,exceptions,5
tsu_1250,hold_slack_ns,0.004595
tsu_1250,max_delays_ns,10.8
tsu_1250,period_ns,0.8
tsu_1250,power_mw,85.0587
tsu_1250,setup_slack_ns,0.012863
tsu_1250,synth_cells,152122
tsu_1250,timed_endpoints,196824
tsu_1250,wire_length_um,1.0171e+06
