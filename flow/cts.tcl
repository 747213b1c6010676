source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# The platform prices clock wires at the estimate's 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# One tree from the north pin. The builder keeps each gate where it stands and balances the branches
# behind the lane and stage gates against the free ones.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew $::env(CLOCK_MAX_SKEW)

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# scan chains by clock leaf, ahead of any repair
source flow/scan_order.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at both corners. The scan enable is free during hold repair, so that the shift
# paths into the scan inputs are padded as well. Its own paths are cut, because the enable is static
# in this mode and has the whole shift period in the other.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_path_exceptions -from $scan_enable
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report_timing.tcl
source flow/report_clock.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
