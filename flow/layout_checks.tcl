# the routed layout's own checks, written as the final stage writes them, for a layout that the
# final stage never sees
set checks [open $::env(REPORTS_DIR)/final_layout_checks.txt w]

# placement
set placement_faults 0
if {[catch {check_placement -report_file_name $::env(REPORTS_DIR)/final_placement.rpt} message]} {
  puts "final: $message"
  incr placement_faults
}
puts $checks "placement_faults $placement_faults"

# macros: placed and fixed, inside the core, on the grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts $checks "macros [llength $macros]"
puts $checks "illegal_macros [llength $illegal]"
foreach entry $illegal {
  puts $checks "illegal_macro $entry"
}

# supplies: every supply pin on its net, and each net one connected grid
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
puts $checks "unconnected_supply_pins [llength $loose]"
foreach name [lrange $loose 0 99] {
  puts $checks "unconnected_supply_pin $name"
}
foreach net {VDD VSS} {
  set state connected
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/final_grid_$net.rpt} result] || !$result} {
    set state disconnected
  }
  puts $checks "supply_grid $net $state"
}

# routing: wire on every net of two pins or more, whole wires, and the router's rules
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $checks "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $checks "unrouted_net $name"
}
puts $checks "wiring_faults [check_wiring]"

set drc_file $::env(REPORTS_DIR)/final_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
set violations {}
set source [open $drc_file]
while {[gets $source line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> rule]} {
    set kind [string map {{ } _} $rule]
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr violations $kind/$layer
  }
}
close $source
puts $checks "router_violations [tcl::mathop::+ 0 {*}[dict values $violations]]"
dict for {rule count} $violations {
  puts $checks "router_violation $rule $count"
}
close $checks
