source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

detailed_route -output_drc $::env(REPORTS_DIR)/detail_route_drc.rpt -verbose 1
check_wiring

# the database is written ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
source flow/report_timing.tcl
source flow/report_clock.tcl
