source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# a buffer at every port, then slew, load and fanout. The scan enable is freed from its case analysis
# meanwhile, because the repair leaves the loads of a net under case analysis as they are.
buffer_ports
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
report_worst_slack -max

repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
