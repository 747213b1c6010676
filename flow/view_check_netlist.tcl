foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
set netlist $::env(VIEW_NETLIST)
read_verilog $netlist
link_design $::env(DESIGN_NAME)
set report [open $::env(REPORT_FILE) w]
set faults {}
puts $report "netlist $netlist: [llength [get_cells *]] cells, [llength [get_ports *]] ports, [llength [get_nets *]] nets"

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  return $text
}

proc complaints {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# parasitics: every driver with a load annotated, and no name that the netlist lacks
foreach file $::env(VIEW_SPEFS) {
  set messages [complaints [captured [list read_spef $file]]]
  set listing [captured {report_parasitic_annotation -report_unannotated}]
  set loaded {}
  foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      lappend loaded $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[$other is_load]} {
        lappend loaded $name
        break
      }
    }
  }
  regexp {Found (\d+) unannotated} $listing -> unannotated
  puts $report "spef $file: [llength $messages] warnings, $unannotated drivers unannotated, [llength $loaded] of them with loads"
  foreach message $messages {
    lappend faults "$file: $message"
  }
  foreach name $loaded {
    lappend faults "$file: no parasitics for $name, which drives loads"
  }
}

# constraints: each mode's file alone, with no file of this machine, and every name found
foreach file $::env(VIEW_SDCS) {
  set mode [lindex [split [file rootname [file tail $file]] _] end]
  set source [open $file]
  set text [read $source]
  close $source
  set outside [regexp -all -inline -line {^\s*(?:source|read_sdc|exec|open)\s.*$|(?:^|[\s\{\"])/[A-Za-z0-9_.]+/\S*} $text]
  set messages [complaints [captured [list read_sdc -mode $mode $file]]]
  puts $report "sdc $file, mode $mode: [llength [split $text \n]] lines, [llength $messages] warnings, [llength $outside] references outside the file"
  foreach entry [concat $messages $outside] {
    lappend faults "$file: [string trim $entry]"
  }
}

puts $report "faults [llength $faults]"
foreach fault $faults {
  puts $report "fault $fault"
}
close $report
if {[llength $faults]} {
  error "view_check_netlist: [llength $faults] faults, first: [lindex $faults 0]"
}
