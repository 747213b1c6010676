source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# a buffer at every port, then slew, load and fanout. The scan enable is freed from its case analysis
# meanwhile, because the repair leaves the loads of a net under case analysis as they are.
buffer_ports

# The reset pin keeps its input buffer: timing repair would otherwise take it out, leaving the pin
# wired straight to the synchronizer.
foreach name $::env(KEEP_PORT_BUFFERS) {
  [[$block findBTerm $name] getNet] setDoNotTouch 1
}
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
