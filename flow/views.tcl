source flow/open.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# one corner a session, so that each model holds its own clock-to-output
set corner $::env(CORNERS)
set library $::env(VIEW_LIBERTY)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $library

# The model counts the area of the cells alone, but the block takes its whole die at the top.
set die [$block getDieArea]
set die_area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set source [open $library]
set text [read $source]
close $source
if {![regsub -line {^(\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1$die_area;" text]} {
  error "views: no area in $library"
}
set target [open $library w]
puts -nonewline $target $text
close $target

# The block's own timing at each port, to set beside the model's. Both leave the clock uncertainty
# out, so that the numbers are the setup and hold needs at the port and the clock-to-output delays.
set clock [lindex [all_clocks] 0]
set_clock_uncertainty 0 $clock
set period [get_property $clock period]

# a port's figure, the far end of its path and the arcs on it from one output pin of a cell to another
proc port_figure {port check} {
  if {$check in {setup hold}} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay [dict get {setup max hold min} $check]]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay [dict get {late max early min} $check]]
  }
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set slack [get_property $path slack]
  switch $check {
    setup {
      set value [expr {$::period - $slack - $start}]
      set far [get_property $path endpoint]
    }
    hold {
      set value [expr {$start - $slack}]
      set far [get_property $path endpoint]
    }
    default {
      set value [get_property [lindex $points end] arrival]
      set far [get_property $path startpoint]
    }
  }
  set arcs {}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[llength $previous] && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [get_full_name $cell] eq [get_full_name [get_cells -quiet -of_objects $previous]]} {
        lappend arcs [list $cell [get_property $previous lib_pin_name] [get_property $pin lib_pin_name]]
      }
    }
    set previous $pin
  }
  return [list $value [get_full_name $far] $arcs]
}

set clock_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]
set figures {}
foreach port [lsort -dictionary [lmap pin [all_inputs] {get_full_name $pin}]] {
  if {$port in $clock_ports} continue
  foreach check {setup hold} {
    dict set figures "$port $check" [port_figure $port $check]
  }
}
foreach port [lsort -dictionary [lmap pin [all_outputs] {get_full_name $pin}]] {
  foreach check {late early} {
    dict set figures "$port $check" [port_figure $port $check]
  }
}

# Arcs from an output pin (a full adder's CON to SN) are timed here, but the model leaves them out, as
# OpenSTA does. Where a path runs through one, the figure is taken again with all such arcs found
# disabled, until the path has none, so that the comparison can tell that gap from others.
set without {}
set disabled {}
dict for {key figure} $figures {
  lassign $figure value far arcs
  while {[llength $arcs]} {
    foreach arc $arcs {
      lassign $arc cell from to
      set_disable_timing -from $from -to $to $cell
      lappend disabled "[get_full_name $cell] $from $to"
    }
    lassign [port_figure {*}$key] value far arcs
  }
  dict set without $key $value
}

set table [open $::env(PORT_TIMING) w]
puts $table "# port check ps ps_without_output_pin_arcs far_end"
dict for {key figure} $figures {
  if {![llength $figure]} {
    puts $table "$key - - -"
    continue
  }
  lassign $figure value far
  puts $table [format "%s %.2f %s %s" $key $value [expr {[dict get $without $key] eq "" ? "-" : [format %.2f [dict get $without $key]]}] $far]
}
foreach arc [lsort -unique $disabled] {
  puts $table "# arc from an output pin on a path: $arc"
}
close $table
