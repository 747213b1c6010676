# times in ps, loads in fF

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port electrical
set east_outputs [get_ports {plane_req_ready plane_rsp_valid plane_rsp_data[*] plane_free_ready tri_valid tri_data[*]}]
set clock_port [get_ports clk]
set reset_input [get_ports rst_n]
set data_inputs [get_ports {scan_en scan_in[*] pos_valid pos_index[*] pos_data[*] prim_valid prim_data[*] plane_req_valid plane_req_index[*] plane_free_valid plane_free_index[*] tri_ready}]

set_load 4 [all_outputs]
set_load 8 $east_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, 45% of the shift period
set port_delay [expr {0.45 * $period}]
set_input_delay {*}$outside -max $port_delay [concat $data_inputs $reset_input]
set_input_delay {*}$outside -min 0 [concat $data_inputs $reset_input]
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is asynchronous and enters only the two-flop synchronizer: bound its wire to one period
set_max_delay $period -ignore_clock_latency -from $reset_input
# no hold check on the asynchronous reset, whose edge the synchronizer resolves
set_false_path -hold -from $reset_input
