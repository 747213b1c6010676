name,figure,value
tsu,bench_lane_cycles_per_triangle_view,4
tsu,cell_area_um2,16879.7
tsu,core_area_um2,32834.9
tsu,die_area_um2,34419.5
tsu,excepted_endpoints,4
tsu,exceptions,6
tsu,hold_slack_ns,0.009036
tsu,max_delays_ns,10.901
tsu,period_ns,0.901
tsu,power_mw,45.1842
tsu,setup_slack_ns,0.027768
tsu,synth_cells,88742
tsu,timed_endpoints,100826
tsu,wire_length_um,546140
