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
