proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tree check: $name is not set"
    exit 1
  }
  return $::env($name)
}

set platform [need PLATFORM_DIR]
set layout [need TREE_DEF]
set report_file [need TREE_REPORT]

# kit views of every threshold voltage, so that both grades read the same way
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

define_corners slow fast typical
foreach {corner kit} {slow SS fast FF typical TT} {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit}_nldm_*.lib*]]
      set found [lsearch -all -inline -not $found *FAKE*]
      if {![llength $found]} {
        puts "tree check: no $kit Liberty for $group $flavour"
        exit 1
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set_thread_count 1
read_def $layout

# wires as the tree stage prices them, or those extracted from a routed layout
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer [need CLOCK_WIRE_LAYER]
  estimate_parasitics -placement
}

# Budgets count from the mean arrival of the built tree. That measure walks every register twice,
# so a check of power alone propagates the clock without it.
set timing [expr {![info exists ::env(TREE_POWER_ONLY)]}]
set ::clock_tree_built $timing
read_sdc [need SDC_FILE]
set_propagated_clock [all_clocks]
if {![info exists ::env(TREE_SPEF)]} {
  estimate_parasitics -placement
}

set out [open $report_file w]
proc tell {text} {
  puts $text
  puts $::out $text
}

if {$timing} {
  # slack
  foreach {corner side} {slow max fast min slow min} {
    tell [format "%s %s slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
  }
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -to $enables -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "tree check: no $side path to a clock gate enable at $corner"
      exit 1
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    tell [format "%s %s slack at clock gate enables %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  }

  # registers on port paths
  set inputs [get_ports -filter "direction == input"]
  set inputs [lsearch -all -inline -not $inputs [get_ports clk]]
  set port_cells {}
  foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 -endpoint_path_count 1000] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] eq "input"} continue
    dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
  }

  # clock arrival, midway between early and late, against the mean of every register
  lassign [::clock_arrival::measure clk] name pins means
  set spread {}
  set count 0
  dict for {pin corners} $pins {
    if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
    incr count
    dict for {corner time} $corners {
      set gap [expr {1e12 * abs($time - [dict get $means $corner])}]
      if {![dict exists $spread $corner] || $gap > [lindex [dict get $spread $corner] 0]} {
        dict set spread $corner [list $gap [get_full_name $pin]]
      }
    }
  }
  if {!$count} {
    puts "tree check: no register on a port path"
    exit 1
  }
  dict for {corner mean} $means {
    lassign [dict get $spread $corner] gap farthest
    tell [format "%s mean clock arrival %.1f ps, %d port registers within %.1f ps of it (%s)" $corner [expr {1e12 * $mean}] $count $gap $farthest]
  }

  # largest slew at a register clock pin
  set slews {}
  foreach pin [all_registers -clock_pins] {
    foreach corner {slow fast typical} {
      foreach transition {rise fall} {
        set text [[lindex [$pin vertices] 0] slew_scenes_string $transition [list [sta::find_scene $corner]] max 0 3]
        if {![regexp {(-?[\d.]+)} $text -> slew]} {
          puts "tree check: no slew at [get_full_name $pin]: $text"
          exit 1
        }
        if {![dict exists $slews $corner] || $slew > [dict get $slews $corner]} {
          dict set slews $corner $slew
        }
      }
    }
  }
  dict for {corner slew} $slews {
    tell [format "%s largest clock pin slew %.1f ps" $corner $slew]
  }
}

# power at typical with the activity of a bench window
if {[info exists ::env(TREE_SAIF)]} {
  read_saif -scope tsu_tb/dut $::env(TREE_SAIF)
  set scene [sta::find_scene typical]
  set power [sta::design_power $scene]
  tell [format "typical standard cells %.3f mW, clock network %.3f mW" \
    [expr {1e3 * ([lindex $power 3] - [lindex $power 19] - [lindex $power 23])}] [expr {1e3 * [lindex $power 15]}]]
  if {[info exists ::env(TREE_INSTANCES)]} {
    set table [open $::env(TREE_INSTANCES) w]
    foreach instance [get_cells *] {
      puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] "\t"]
    }
    close $table
  }
}
close $out
