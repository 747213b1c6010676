set design $::env(DESIGN_NAME)
set library $::env(VIEW_LIBERTY)
read_liberty $library
set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL"} {
  error "view_check_liberty: $library has no cell $design"
}
set report [open $::env(REPORT_FILE) w]
puts $report "liberty $library"
set faults {}

# the block's own timing at each port, from the session that wrote the model, in full and without
# arcs from an output pin
set block {}
set plain {}
set source [open $::env(PORT_TIMING)]
while {[gets $source line] >= 0} {
  if {[string match {#*} $line]} continue
  lassign $line port check value without
  dict set block $port $check $value
  dict set plain $port $check $without
}
close $source

# area: the die
set source [open $::env(LAYOUT_DEF)]
while {[gets $source line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $source
set die_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
set area [get_property [get_lib_cells */$design] area]
puts $report [format "area %.3f um2, die %.3f um2" $area $die_area]
if {abs($area - $die_area) > 0.01} {
  lappend faults "area $area is not the die's $die_area"
}

# ports: every one of the block's, bit by bit, and the two supplies
set ports {}
set supplies {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    lappend supplies [$port name]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set ports [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set ports [$port name] [sta::liberty_port_direction $port]
  }
}
$iterator finish
puts $report "ports [dict size $ports], supplies [lsort $supplies]"
foreach name {VDD VSS} {
  if {$name ni $supplies} {
    lappend faults "no supply pin $name"
  }
}
set clocks [dict keys [dict filter $ports script {name direction} {expr {$direction eq "input" && ![dict exists $block $name]}}]]
puts $report "clock [join $clocks]"
if {[llength $clocks] != 1} {
  lappend faults "ports without the block's timing: $clocks"
}
set clock [lindex $clocks 0]
foreach port [dict keys $block] {
  if {![dict exists $ports $port]} {
    lappend faults "no port $port"
  }
}

# arcs by the port they end at; every check and every output delay from the clock pin
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set role [$arc_set role]
  set to [[$arc_set to] name]
  if {$from ne "NULL" && [$from name] ne $clock} {
    lappend faults "$role arc from [$from name] to $to, not from $clock"
  }
  dict lappend arcs $to $role
}
foreach role {{min clock tree path} {max clock tree path}} {
  if {![dict exists $arcs $clock] || $role ni [dict get $arcs $clock]} {
    lappend faults "no $role on $clock, so the model leaves out the clock insertion delay"
  }
}
set wanted {setup setup hold hold late {Reg Clk to Q} early {Reg Clk to Q}}
set unchecked {}
dict for {port checks} $block {
  dict for {check value} $checks {
    set role [dict get $wanted $check]
    set present [expr {[dict exists $arcs $port] && $role in [dict get $arcs $port]}]
    if {$value eq "-"} {
      lappend unchecked "$port $check"
      if {$present} {
        lappend faults "$port has a $role arc where the block times no path"
      }
    } elseif {!$present} {
      lappend faults "$port has no $role arc for its $check"
    }
  }
}
puts $report "checks that the block itself does not time ([llength $unchecked]): [join $unchecked {, }]"

# The model at work, under the block's own constraints less its port budgets, input drivers and
# uncertainty: zero delays at the ports and no input slew. The global derates stay, because they apply
# to the model's delays as to any cell's, and the propagated clock brings in its insertion delay.
set names {}
set declarations {}
set netlist [open $::env(VIEW_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set wrapper_file [file rootname $::env(REPORT_FILE)]_wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_model ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $design u_$design ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design ${design}_model

set source [open $::env(VIEW_SDC)]
set constraints [string map [list "\\\n" " "] [read $source]]
close $source
set bound {}
foreach line [split $constraints \n] {
  if {[regexp {^(create_clock|set_propagated_clock|set_load|set_case_analysis|set_max_delay|set_false_path) } $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    eval $line
  }
  if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]} {
    foreach {match listed} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      lappend bound {*}$listed
    }
  }
}
set period [get_property [get_clocks $clock] period]
set data_inputs [lmap name [dict keys $block] {expr {[dict get $ports $name] eq "input" ? $name : [continue]}}]
set_input_delay 0 -clock $clock [get_ports $data_inputs]
set_output_delay 0 -clock $clock [all_outputs]

# model against block at every port
set tolerance $::env(ARC_TOLERANCE)
set rows {}
set exempt {}
set through {}
dict for {port checks} $block {
  dict for {check value} $checks {
    if {$value eq "-"} continue
    set side [dict get {setup max hold min late max early min} $check]
    if {$check in {setup hold}} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {![llength $paths]} {
      lappend faults "$port $check: the model times no path"
      continue
    }
    set path [lindex $paths 0]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    switch $check {
      setup {set modelled [expr {$period - $slack - $start}]}
      hold {set modelled [expr {$start - $slack}]}
      default {set modelled [get_property [lindex [get_property $path points] end] arrival]}
    }
    if {$check eq "setup" && $port in $bound} {
      lappend exempt [format "%s setup: model %.2f, block %.2f" $port $modelled $value]
      continue
    }
    set without [dict get $plain $port $check]
    if {$without != $value} {
      lappend through [format "%s %s: block %.2f, without those arcs %.2f, model %.2f" $port $check $value $without $modelled]
    }
    set gap [expr {$modelled - $without}]
    lappend rows [list $port $check $value $without $modelled $gap]
    if {abs($gap) > $tolerance} {
      lappend faults [format "%s %s: model %.2f ps against the block's %.2f" $port $check $modelled $without]
    }
  }
}

# the worst two ports of each group and check in full, and the largest gap of the group
puts $report "\nmodel against the block's own timing in ps: setup and hold needs at the port, clock-to-output delays"
puts $report "block: the block's own figure, plain: the same without arcs from an output pin, gap: model less plain"
puts $report [format "%-22s %-6s %9s %9s %9s %7s" port check block plain model gap]
foreach group $::env(PORT_GROUPS) {
  foreach check {setup hold late early} {
    set members [lsearch -all -inline -index 1 [lsearch -all -inline -glob -index 0 $rows $group*] $check]
    if {![llength $members]} continue
    set order [expr {$check eq "early" ? "-increasing" : "-decreasing"}]
    foreach row [lrange [lsort -real $order -index 2 $members] 0 1] {
      puts $report [format "%-22s %-6s %9.2f %9.2f %9.2f %7.2f" {*}$row]
    }
    set largest [lindex [lsort -real -decreasing -index end [lmap row $members {concat $row [expr {abs([lindex $row end])}]}]] 0]
    puts $report [format "%-22s %-6s largest gap %.2f of %d ports, at %s" "$group*" $check [lindex $largest end] [llength $members] [lindex $largest 0]]
  }
}

# A port under set_max_delay -ignore_clock_latency has its bound without the capture clock's insertion in
# the block, but the model's setup arc refers to the clock pin like every other, insertion included.
foreach entry $exempt {
  puts $report "bound by set_max_delay -ignore_clock_latency in the block, so not comparable: $entry"
}

# The model leaves out arcs that start at an output pin (a full adder's CON to SN), as OpenSTA does, so
# it is set against the block's figure without them; the gap to the full figure is shown here.
puts $report "ports whose path in the block runs through an arc from an output pin ([llength $through]):"
foreach entry $through {
  puts $report "  $entry"
}
set largest [lindex [lsort -real -decreasing -index end [lmap row $rows {concat $row [expr {abs([lindex $row end])}]}]] 0]
puts $report [format "all ports: %d checks and delays, largest gap %.2f ps (%s %s), tolerance %s ps" [llength $rows] [lindex $largest end] [lindex $largest 0] [lindex $largest 1] $tolerance]

puts $report "\nfaults [llength $faults]"
foreach fault $faults {
  puts $report "fault $fault"
}
close $report
if {[llength $faults]} {
  error "view_check_liberty: [llength $faults] faults in $library, first: [lindex $faults 0]"
}
