# times in ps, loads in fF

# clock
set period 901
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays get 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port electrical
set west_inputs [get_ports {pos_valid pos_index[*] pos_data[*] prim_valid prim_data[*]}]
set west_outputs [get_ports {pos_ready prim_ready}]
set east_inputs [get_ports {plane_req_valid plane_req_index[*] plane_free_valid plane_free_index[*] tri_ready}]
set east_outputs [get_ports {plane_req_ready plane_rsp_valid plane_rsp_data[*] plane_free_ready tri_valid tri_data[*]}]
set north_inputs [get_ports {scan_en scan_in[*]}]
set north_outputs [get_ports {scan_out[*]}]
set reset_input [get_ports rst_n]

set_load 4 [all_outputs]
set_load 8 $east_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west, geometry front end
set_input_delay {*}$outside -max 405 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 405 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east, rasterizer and binner
set_input_delay {*}$outside -max 450 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 495 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# north, scan and reset
set north_delay [expr {0.45 * $period}]
set_input_delay {*}$outside -max $north_delay [concat $north_inputs $reset_input]
set_input_delay {*}$outside -min 0 [concat $north_inputs $reset_input]
set_output_delay {*}$outside -max $north_delay $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# rst_n is asynchronous and enters only the two-flop synchronizer: bound its wire to one period
set_max_delay $period -ignore_clock_latency -from $reset_input
# no hold check on the asynchronous reset, whose edge the synchronizer resolves
set_false_path -hold -from $reset_input
