set report_stem [expr {[info exists ::env(REPORT_STEM)] ? $::env(REPORT_STEM) : [file rootname [file tail $::env(OUTPUT_DB)]]}]
set report [open $::env(REPORTS_DIR)/${report_stem}_timing.txt w]

proc tell {text} {
  puts $text
  puts $::report $text
}

# size
set cells 0
set physical 0
set macros 0
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
  set area [expr {$area + $size}]
}
set core [$block getCoreArea]
tell [format "cells %d, taps and end caps %d, macros %d, utilization %.1f%%, cell area %.0f um2" $cells $physical $macros \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] [expr {$cell_area / $dbu / $dbu}]]

# summary
set corners [lmap scene [sta::scenes] {$scene name}]
if {[llength $corners] > 1} {
  foreach corner $corners {
    tell [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
} else {
  tell [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  tell [format "hold at this corner wns %.1f ps" [sta::worst_slack -min]]
}

# worst endpoint of each unit: top-level instances, and the stages inside a lane
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    return (port)
  }
  if {[string match g_lane* [lindex $parts 0]] && [llength $parts] > 3} {
    return [join [lrange $parts 0 2] .]
  }
  return [lindex $parts 0]
}

set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set unit [unit_of $end]
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $end]
  }
}
tell [format "%-34s %9s %7s  %s" unit "wns (ps)" failing "worst path"]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
  lassign $entry slack start end
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  tell [format "%-34s %9.1f %7d  %s -> %s" $unit $slack $count $start $end]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${report_stem}_timing.txt
