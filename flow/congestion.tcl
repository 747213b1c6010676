source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Look-ahead route of a placed design. Its first routes, before any rip-up, show where the demand lies;
# the edges over capacity are listed and are not fatal here.
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $::env(CONGESTION_REPORT) -verbose
