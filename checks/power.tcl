proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "power: $name is not set"
    exit 1
  }
  return $default
}

proc need {path} {
  if {![file readable $path]} {
    puts "power: missing input $path"
    exit 1
  }
  return $path
}

set platform [setting POWER_PLATFORM]
set design [need [setting POWER_DESIGN]]
set sdc [need [setting POWER_SDC]]
set saif [need [setting POWER_SAIF]]
set report [setting POWER_REPORT]

# technology and cells
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef [need $platform/lef/$macro.lef]
}

# typical corner
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "power: no typical Liberty for $group $flavour"
      exit 1
    }
    read_liberty [lindex [lsort $found] end]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}

# layout or netlist
if {[string match *.def* $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design [setting POWER_TOP tsu]
}
read_sdc $sdc

# wires
set spef [setting POWER_SPEF none]
if {$spef ne "none"} {
  read_spef [need $spef]
  set wires "extracted"

  # extracted wires of another layout leave most drivers bare
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    puts "power: no annotation count for $spef"
    exit 1
  }
  set nets [llength [get_nets *]]
  if {$bare > 0.01 * $nets} {
    puts "power: $bare of $nets nets have no parasitics in $spef"
    exit 1
  }
} elseif {[string match *.def* $design]} {
  # a layout from before placement would leave every wire at zero length
  set unplaced 0
  set layout_instances [[ord::get_db_block] getInsts]
  foreach instance $layout_instances {
    if {![$instance isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "power: $unplaced of [llength $layout_instances] instances in $design are not placed, so no wires can be estimated"
    exit 1
  }
  source [need $platform/setRC.tcl]
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none, pin loads only"
}

# activity of the window
read_saif -scope [setting POWER_SCOPE tsu_tb/dut] $saif

set pins 0
foreach instance [get_cells *] {
  if {![string match *_ASAP7_75t_* [get_property $instance ref_name]]} {
    continue
  }
  incr pins [llength [get_pins -of_objects $instance]]
}

# standard cells alone, macros and pads taken off the total
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
set total [lindex $power 3]
set sequential [lindex $power 7]
set combinational [lindex $power 11]
set clock [lindex $power 15]
set macro [lindex $power 19]
set pad [lindex $power 23]
set cells [expr {$total - $macro - $pad}]

# every leaf instance, for the breakdown by class and unit
set instances [setting POWER_INSTANCES none]
if {$instances ne "none"} {
  set table [open $instances w]
  puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance [get_cells *] {
    set figures [sta::instance_power $instance $scene]
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$figures] "\t"]
  }
  close $table
}

set out [open $report w]
puts $out "design $design"
puts $out "activity $saif"
puts $out "wires $wires"
puts $out "cell_pins $pins"
puts $out "total_w $total"
puts $out "sequential_w $sequential"
puts $out "combinational_w $combinational"
puts $out "clock_w $clock"
puts $out "macro_w $macro"
puts $out "pad_w $pad"
puts $out "cells_w $cells"
close $out
report_power
puts "standard cells [format %.4e $cells] W"
