read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set design $::env(DESIGN_NAME)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "view_check_lef: $::env(VIEW_LEF) has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
set faults {}
puts $report [format "macro %s, class %s, %.3f x %.3f um" $design [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set symmetry {}
foreach {axis flag} [list X [$master getSymmetryX] Y [$master getSymmetryY] R90 [$master getSymmetryR90]] {
  if {$flag} {
    lappend symmetry $axis
  }
}
puts $report "symmetry [join $symmetry]"
if {![$master isBlock]} {
  lappend faults "$design is no block"
}

# pins by use, direction and layer
set kinds {}
foreach pin [$master getMTerms] {
  set layers {}
  foreach port [$pin getMPins] {
    foreach box [$port getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    lappend faults "pin [$pin getName] has no shape"
  }
  dict incr kinds "[$pin getSigType] [$pin getIoType] [lsort -unique $layers]"
}
dict for {kind count} $kinds {
  puts $report "pins $kind: $count"
}
foreach {supply use} {VDD POWER VSS GROUND} {
  set pin [$master findMTerm $supply]
  if {$pin eq "NULL" || [$pin getSigType] ne $use} {
    lappend faults "no $use pin $supply"
  }
}

# obstructions by layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[dict exists $blocked $layer]} {
    set area [expr {$area + [dict get $blocked $layer]}]
  }
  dict set blocked $layer $area
}
dict for {layer area} $blocked {
  puts $report [format "obstruction %s: %.1f um2" $layer $area]
}

puts $report "faults [llength $faults]"
foreach fault $faults {
  puts $report "fault $fault"
}
close $report
if {[llength $faults]} {
  error "view_check_lef: [llength $faults] faults, first: [lindex $faults 0]"
}
