source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# extracted wires of a routed layout, else the placement estimate
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

set report [open $::env(KINDS_REPORT) w]
proc tell {text} {
  puts $text
  puts $::report $text
}

# cells by threshold voltage, hold buffers by name
set counts [dict create R 0 L 0 SL 0]
set hold_buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
tell [format "cells %d, cell area %.0f um2, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, hold buffers %d" $total \
  [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts SL] / $total}] $hold_buffers]

# kind of a path, from its start and end
set west_ports {pos_* prim_*}
set east_ports {plane_* tri_*}
proc side_of {port} {
  foreach pattern $::west_ports {
    if {[string match $pattern $port]} {return west}
  }
  foreach pattern $::east_ports {
    if {[string match $pattern $port]} {return east}
  }
  return north
}
proc kind_of {start end} {
  set start [string map {\\ {}} $start]
  set end [string map {\\ {}} $end]
  if {[string match */ENA $end]} {
    if {[string first / $start] < 0 && [side_of $start] eq "east"} {
      return "gate enable from east ready"
    }
    return "gate enable from valid"
  }
  if {[string first / $end] < 0} {
    if {[string match plane_rsp_data* $end]} {
      return "plane bus to east edge"
    }
    return "[side_of $end] output"
  }
  if {[string first / $start] < 0} {
    return "[side_of $start] input"
  }
  if {[string match u_plane_cache*u_macro/* $start]} {
    return "plane read"
  }
  foreach {pattern kind} {
    *.u_recip.* reciprocal
    *.u_xform.* "transform dot product"
    *.u_planes.* "plane dot product"
    *.u_project.* projection
    *.u_setup.* "edges and setup"
    u_plane_cache.* "plane cache"
  } {
    if {[string match $pattern $end]} {
      return $kind
    }
  }
  return other
}

proc table {delay scene title} {
  set worst {}
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set kind [kind_of $start $end]
    if {$slack < 0} {
      dict incr failing $kind
    }
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $start $end]
    }
  }
  tell ""
  tell $title
  tell [format "%-30s %9s %7s  %s" kind "wns (ps)" failing "worst path"]
  foreach {kind entry} [lsort -stride 2 -real -index {1 0} $worst] {
    lassign $entry slack start end
    set count [expr {[dict exists $failing $kind] ? [dict get $failing $kind] : 0}]
    tell [format "%-30s %9.1f %7d  %s -> %s" $kind $slack $count $start $end]
  }
}

set scenes [lmap scene [sta::scenes] {$scene name}]
table max [lindex $scenes 0] "setup at [lindex $scenes 0]"
table min [lindex $scenes end] "hold at [lindex $scenes end]"
close $report
