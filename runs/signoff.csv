name,figure,value
tsu,bench_lane_cycles_per_triangle_view,3.998
tsu,cell_area_um2,27344.4
tsu,core_area_um2,48692.8
tsu,die_area_um2,50664.2
tsu,excepted_endpoints,4
tsu,exceptions,6
tsu,hold_slack_ns,0.005806
tsu,max_delays_ns,10.901
tsu,period_ns,0.901
tsu,power_mw,81.0347
tsu,setup_slack_ns,0.024036
tsu,synth_cells,155096
tsu,timed_endpoints,157112
tsu,wire_length_um,966807
tsu_1250,bench_lane_cycles_per_triangle_view,3.998
tsu_1250,cell_area_um2,27407.4
tsu_1250,core_area_um2,48692.8
tsu_1250,die_area_um2,50664.2
tsu_1250,excepted_endpoints,4
tsu_1250,exceptions,6
tsu_1250,hold_slack_ns,0.007576
tsu_1250,max_delays_ns,10.8
tsu_1250,period_ns,0.8
tsu_1250,power_mw,91.205
tsu_1250,setup_slack_ns,0.015328
tsu_1250,synth_cells,155096
tsu_1250,timed_endpoints,157112
tsu_1250,wire_length_um,976910
