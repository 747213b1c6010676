source flow/open.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# one corner a session, so that each model holds its own clock-to-output
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef $views/$::env(DESIGN_NAME).lef
}
