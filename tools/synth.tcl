set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $name=$value
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
set_keep_hierarchy -all -across
link_design $::env(SYNTH_TOP)

# clock gate cells of the RTL are kept even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.txt
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
