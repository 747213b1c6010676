source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# overflow stops the stage here, ahead of detailed routing
set congestion $::env(REPORTS_DIR)/global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion] && [file size $congestion]} {
  error "global route: edges over capacity, listed in $congestion"
}

# port budgets follow the tree
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes. The scan enable is free during the slew repair, because the repair leaves the
# loads of a net under case analysis as they are, and during hold repair as in the tree stage.
global_route -start_incremental
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_FLAGS)
set_case_analysis 0 $scan_enable
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/report_clock.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
