source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# cells and connections before the edits
proc pins_of {net} {
  set pins [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]
  return [lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [pins_of $net]
}

# the last misses on extracted wires: slew with the scan enable free, setup without moving cells, then
# hold with the scan enable free
global_route -start_incremental
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves {*}$::env(HOLD_REPAIR_FLAGS)
set_case_analysis 0 $scan_enable

# only new and resized cells move into place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed or moved are routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [pins_of $net]}]
  foreach pin [$net getITerms] {
    if {$changed} break
    set changed [dict exists $moved [[$pin getInst] getName]]
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells new or changed, $rerouted nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
check_wiring

# Data cells in SLVT that the repairs left with setup slack to spare go back to LVT. The two share
# their footprint and pins, so the wires stay. Clock gates and clock buffers keep their threshold,
# since a slower clock branch takes hold from its registers. A swap that leaves a cell's paths under
# the ECO's setup margin is taken back.
extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
proc setup_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [string match spare_* [$inst getName]]} continue
  if {[string match ICG* $master] || [regexp {^clk(buf|load)} [$inst getName]]} continue
  if {[setup_slack $inst] < $::env(VT_RECOVER_SLACK)} continue
  set slower [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]]
  if {$slower eq "NULL"} continue
  $inst swapMaster $slower
  dict set swapped $inst $master
}
set restored 0
foreach inst [dict keys $swapped] {
  if {[setup_slack $inst] < $::env(ECO_SETUP_MARGIN)} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $inst]]
    incr restored
  }
}
puts "eco: [expr {[dict size $swapped] - $restored}] SLVT cells to LVT, $restored taken back"
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
source flow/report_timing.tcl
source flow/report_clock.tcl
