set report_stem [expr {[info exists ::env(REPORT_STEM)] ? $::env(REPORT_STEM) : [file rootname [file tail $::env(OUTPUT_DB)]]}]
set clock_report [open $::env(REPORTS_DIR)/${report_stem}_clock.txt w]

proc clock_line {text} {
  puts $text
  puts $::clock_report $text
}

proc gate_cell {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# clock gates between the clock port and a net
set gates_above {}
proc gates_above {net} {
  if {[dict exists $::gates_above $net]} {
    return [dict get $::gates_above $net]
  }
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[gate_cell $inst]} {
      set count [expr {1 + [gates_above [[$inst findITerm CLK] getNet]]}]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set count [gates_above [$input getNet]]
        }
      }
    }
  }
  dict set ::gates_above $net $count
  return $count
}

# clock pins of the registers, gates and macros that a gate clocks, through the buffers of the tree
proc sinks_below {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [gate_cell $inst]} {
      lappend found $pin
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[sinks_below [$output getNet]]
      }
    }
  }
  return $found
}

# latency of a clock pin at each corner, midway between early and late as the port budgets take it
set corners [lmap scene [sta::scenes] {$scene name}]
proc latencies {pin} {
  set found {}
  foreach corner $::corners {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      dict set found $corner [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set names {}
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}

# register clock pins by the gates above them
set groups {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set full [get_full_name $pin]
  set inst [dict get $names [file dirname $full]]
  if {[gate_cell $inst]} continue
  set spare [string match *spare* [$inst getName]]
  set depth [expr {$spare ? "spare" : [gates_above [[$inst findITerm [file tail $full]] getNet]]}]
  dict for {corner latency} [latencies $pin] {
    dict lappend groups "$depth $corner" $latency
    dict lappend groups "all $corner" $latency
    if {!$spare} {
      dict lappend groups "working $corner" $latency
    }
  }
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK"} continue
    dict for {corner latency} [latencies [get_pins [string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]]] {
      dict lappend groups "macro $corner" $latency
    }
  }
}

clock_line [format "%-24s %-6s %7s %8s %8s %8s %8s" "clock pins" corner count "min ps" "mean ps" "max ps" "skew ps"]
foreach {group label} {0 "free clock" 1 "behind one gate" 2 "behind two gates" spare "spare flip-flops" macro "macro clock pins" working "registers, spares aside" all "all registers"} {
  foreach corner $corners {
    if {![dict exists $groups "$group $corner"]} continue
    lassign [spread [dict get $groups "$group $corner"]] count low mean high
    clock_line [format "%-24s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $label $corner $count $low $mean $high [expr {$high - $low}]]
  }
}
clock_line [format "largest slew at a register clock pin %.1f ps" $slew]

# each gate against the place of what it clocks
set distances {}
set ahead {}
foreach inst [$block getInsts] {
  if {![gate_cell $inst]} continue
  set clocked [[$inst findITerm GCLK] getNet]
  if {$clocked eq "NULL"} continue
  set sinks [sinks_below $clocked]
  if {![llength $sinks]} continue
  lassign [center $inst] x y
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0.0
  set gates 0
  foreach sink $sinks {
    lassign [center $sink] sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
    set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
    incr gates [gate_cell [$sink getInst]]
  }
  set offset [expr {abs($sum_x / [llength $sinks] - $x) + abs($sum_y / [llength $sinks] - $y)}]
  if {$gates} {
    lappend ahead [list [$inst getName] [llength $sinks] $gates $offset $farthest]
  } else {
    lappend distances [list $offset $farthest [$inst getName] [llength $sinks]]
  }
}
set distances [lsort -real -index 0 $distances]
set count [llength $distances]
clock_line [format "gates ahead of registers %d; from a gate to the middle of its registers: median %.1f um, 90%% %.1f um, largest %.1f um (%s, %d sinks)" \
  $count [lindex $distances [expr {$count / 2}] 0] [lindex $distances [expr {$count * 9 / 10}] 0] \
  [lindex $distances end 0] [lindex $distances end 2] [lindex $distances end 3]]
foreach entry $ahead {
  lassign $entry name sinks gates offset farthest
  clock_line [format "gate ahead of %d gates: %s, %d sinks, %.1f um from their middle, farthest %.1f um" $gates $name $sinks $offset $farthest]
}

close $clock_report
