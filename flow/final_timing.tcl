source flow/open.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(SPEF_FILE)

# Read again for the reference pin of the port budgets, with every name lookup that finds nothing noted.
set unmatched {}
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $lookups {
  rename $command plain_$command
  proc $command {args} [format {
    set found [plain_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched [concat %1$s $args]
    }
    return $found
  } $command]
}
read_sdc $::env(SDC_FILE)
foreach command $lookups {
  rename $command {}
  rename plain_$command $command
}

set mode $::env(MODE)
set checks [open $::env(REPORTS_DIR)/final_${mode}_checks.txt w]
puts $checks "mode $mode"
puts $checks "unmatched_constraints [llength $unmatched]"
foreach entry $unmatched {
  puts $checks "unmatched $entry"
}

# endpoints without a check; input ports that drive nothing are left aside
set listing $::env(REPORTS_DIR)/final_${mode}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained {}
set unread 0
set source [open $listing]
while {[gets $source line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    incr unread
  } else {
    lappend unconstrained $name
  }
}
close $source
puts $checks "unread_inputs $unread"
puts $checks "unconstrained_endpoints [llength $unconstrained]"
foreach name $unconstrained {
  puts $checks "unconstrained $name"
}

# worst slack and the failing ends at each corner
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  foreach {check side} {setup max hold min} {
    puts $checks [format "slack %s %s %.1f" $check $corner [sta::worst_slack -$side -scene $corner]]
    set paths [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
    foreach path $paths {
      puts $checks [format "violation %s %s %.1f %s" $check $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# the scan enable's own paths, which mode shift times and mode func holds constant
set untimed 0
if {$mode eq "shift"} {
  set enable [get_ports $::env(SCAN_ENABLE)]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -from $enable -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts $checks "enable_slack $check $corner none"
        incr untimed
        continue
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      puts $checks [format "enable_slack %s %s %.1f" $check $corner $worst]
    }
  }
}
close $checks

set ::env(REPORT_STEM) final_$mode
source flow/report_timing.tcl
if {$mode eq "func"} {
  source flow/report_clock.tcl
}

if {$untimed} {
  error "final timing: $untimed checks find no path from $::env(SCAN_ENABLE) in mode shift"
}
