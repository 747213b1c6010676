source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $reports $final

# timing on extracted wires, read back from SPEF as the final layout's reports do
proc time_layout {spef} {
  extract_parasitics
  write_spef $spef
  read_spef $spef
  read_sdc $::env(SDC_FILE)
}

proc slack_summary {} {
  set summary {}
  foreach scene [sta::scenes] {
    dict set summary [$scene name] [list [sta::worst_slack -max -scene [$scene name]] [sta::worst_slack -min -scene [$scene name]]]
  }
  return $summary
}

time_layout $::env(BASE_SPEF)
set slack_before [slack_summary]

# pins that the fix wants timed before and after, with their slack before it
set watched {}
proc eco_watch {name} {
  set pin [get_pins $name]
  dict set ::watched $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# pins that the fix makes, timed after it alone
set watched_new {}
proc eco_watch_new {name} {
  lappend ::watched_new $name
}

proc pins_of {net} {
  set pins [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]
  return [lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]]
}

proc cells_now {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# A metal-only change keeps every cell, fill and taps included, with its master, place and
# orientation. Spares are taken by connecting them, never by adding or moving cells.
proc same_cells {before stage} {
  set after [cells_now]
  set faults {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend faults "$name changed from {$cell} to {[dict get $after $name]}"
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added ([lindex $cell 0])"
    }
  }
  if {[llength $faults]} {
    error "metal eco: $stage is not a metal-only change, [llength $faults] cells differ: [join [lrange $faults 0 9] {; }]"
  }
}

set cells_before [cells_now]
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [pins_of $net]
}

global_route -start_incremental
source $::env(ECO_SCRIPT)
same_cells $cells_before "the fix"

# nets whose pins changed lose their wires; the cells on the pins that came or went were reconnected
set changed {}
set reconnected {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [pins_of $net]
  set old [expr {[dict exists $nets_before $name] ? [dict get $nets_before $name] : {}}]
  if {$pins eq $old} continue
  lappend changed $name
  foreach pin [concat $pins $old] {
    if {[llength $pin] == 2 && (($pin in $pins) != ($pin in $old))} {
      dict set reconnected [lindex $pin 0] 1
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} {
    lappend changed $name
    foreach pin $pins {
      if {[llength $pin] == 2} {
        dict set reconnected [lindex $pin 0] 1
      }
    }
  }
}
if {![llength $changed]} {
  error "metal eco: $::env(ECO_SCRIPT) changed no connection"
}
global_route -end_incremental
puts "metal eco: [dict size $reconnected] cells reconnected, [llength $changed] nets to route again"

# Antennas are mended by metal bridges alone, since the router's other cure adds cells. The router
# can stop on pins of untouched nets that it finds no access to (DRT-1231): those nets lose their
# wires too, and the route is run again.
set drc_report $reports/metal_eco_drc.rpt
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $drc_report -bridge_antennas -verbose 1} message]} break
  if {$round == 3 || ![string match *DRT-1231* $message]} {
    error "metal eco: detailed route stopped in round $round: $message"
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $blocked} {
      lappend blocked [$net getName]
    }
  }
  if {![llength $blocked]} {
    error "metal eco: DRT-1231 names no net: $message"
  }
  puts "metal eco: route again without the wires of [join $blocked {, }]"
  global_route -start_incremental
  foreach name $blocked {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$name ni $changed} {
      lappend changed $name
    }
  }
  global_route -end_incremental
}
same_cells $cells_before "the route"
set wiring_faults [check_wiring]

set violations 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  while {[gets $source line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $source
}

write_db $::env(OUTPUT_DB)
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $final/$::env(DESIGN_NAME).v

time_layout $final/$::env(DESIGN_NAME).spef
set slack_after [slack_summary]

# the edit and its timing
set report [open $reports/metal_eco.txt w]
proc tell {text} {
  puts $text
  puts $::report $text
}
tell "fix $::env(ECO_SCRIPT)"
set spares {}
foreach name [lsort [dict keys $reconnected]] {
  if {[string match spare_* $name]} {
    lappend spares $name
  }
}
tell "spares_taken [llength $spares] [join $spares { }]"
tell "cells_reconnected [dict size $reconnected] [join [lsort [dict keys $reconnected]] { }]"
tell "nets_rerouted [llength $changed] [join [lsort $changed] { }]"
tell "wiring_faults $wiring_faults"
tell "router_violations $violations"
foreach scene [dict keys $slack_after] {
  lassign [dict get $slack_before $scene] setup_before hold_before
  lassign [dict get $slack_after $scene] setup_after hold_after
  tell [format "slack %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $scene $setup_before $setup_after $hold_before $hold_after]
}
dict for {name entry} $watched {
  lassign $entry setup_before hold_before
  set pin [get_pins $name]
  tell [format "watched %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $name $setup_before \
    [get_property $pin slack_max] $hold_before [get_property $pin slack_min]]
}
foreach name $watched_new {
  set pin [get_pins $name]
  tell [format "new %s setup %.1f ps, hold %.1f ps" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report

set ::env(REPORT_STEM) metal_eco
source flow/report_timing.tcl

if {$wiring_faults || $violations} {
  error "metal eco: $wiring_faults wiring faults and $violations router violations left"
}

source flow/layout_checks.tcl
