source flow/open.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Starting utilization as the floorplan counts it, on the netlist before the scan swap: taps aside,
# and each scan flip-flop at the size of its plain twin.
set plain_of {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set plain_of $scan $plain
}
proc utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::env(TAP_CELL_NAME)} continue
    if {![string match spare_* [$inst getName]] && [regexp {^(\w+?)_(ASAP7_\w+)$} $name -> base suffix]
        && [dict exists $::plain_of $base]} {
      set master [[ord::get_db] findMaster [dict get $::plain_of $base]_$suffix]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
      continue
    }
    set area [expr {$area + [area_of $inst]}]
  }
  set core [$::block getCoreArea]
  return [expr {100.0 * $area * $::dbu * $::dbu / [$core dx] / [$core dy]}]
}
set before [utilization]

# one cluster, left to right in a row: role and cell
set cluster {}
set cluster_width 0
foreach pair $::env(SPARE_CELLS) {
  lassign [split $pair :] role name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend cluster $role $master
  incr cluster_width [$master getWidth]
}

# fields of free rows: west of the plane cache, and the channel east of it
set cache_x0 [$core xMax]
set cache_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(CACHE_MACROS) [$inst getName]]} {
    set box [$inst getBBox]
    set cache_x0 [expr {min($cache_x0, [$box xMin] - $halo)}]
    set cache_x1 [expr {max($cache_x1, [$box xMax] + $halo)}]
  }
}
set fields [list [list [$core xMin] $cache_x0]]
if {[$core xMax] - $cache_x1 >= $cluster_width} {
  lappend fields [list $cache_x1 [$core xMax]]
}

# cluster centres on an even grid of at most the pitch in each field
set rows_across [expr {int(ceil([$core dy] / $pitch))}]
set centres {}
foreach field $fields {
  lassign $field x0 x1
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
    for {set row 0} {$row < $rows_across} {incr row} {
      lappend centres [list $x [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows_across)}]]
    }
  }
}

# free stretches of each row between the cells already placed (taps and end caps)
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set stretches [$row getName] [list [$box xMin] [$box xMax]]
  dict set row_of [$row getName] $row
}
proc take {row_name from to} {
  set free {}
  foreach {x0 x1} [dict get $::stretches $row_name] {
    if {$to <= $x0 || $from >= $x1} {
      lappend free $x0 $x1
      continue
    }
    if {$from > $x0} {
      lappend free $x0 $from
    }
    if {$to < $x1} {
      lappend free $to $x1
    }
  }
  dict set ::stretches $row_name $free
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [$box yMax] || [$bounds yMax] <= [$box yMin]} continue
    take [$row getName] [$box xMin] [$box xMax]
  }
}

# the nearest free stretch to a centre that holds a whole cluster, on the site grid
proc nearest {x y} {
  set best {}
  foreach row_name [dict keys $::stretches] {
    set row [dict get $::row_of $row_name]
    set bounds [$row getBBox]
    set origin [$bounds xMin]
    set spacing [$row getSpacing]
    set dy [expr {abs(([$bounds yMin] + [$bounds yMax]) / 2 - $y)}]
    foreach {x0 x1} [dict get $::stretches $row_name] {
      set from [expr {$origin + (($x0 - $origin + $spacing - 1) / $spacing) * $spacing}]
      set last [expr {$x1 - $::cluster_width}]
      if {$last < $from} continue
      set start [expr {$origin + (($x - $::cluster_width / 2 - $origin) / $spacing) * $spacing}]
      set start [expr {min(max($start, $from), $origin + (($last - $origin) / $spacing) * $spacing)}]
      set distance [expr {hypot($start + $::cluster_width / 2 - $x, $dy)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row_name $start]
      }
    }
  }
  return $best
}

set clock [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Spare flip-flops are free leaves of the tree with D tied and join the scan chains at the stitch.
# Every other input is tied low through the cluster's own tie cell and every output stays open.
set index 0
set farthest 0.0
set placed {}
proc add_cluster {x y} {
  global block dbu cluster row_of clock enable index farthest placed
  set found [nearest $x $y]
  if {![llength $found]} {
    error "spares: no free row for a cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  lassign $found distance row_name start
  set farthest [expr {max($farthest, $distance / $dbu)}]
  set row [dict get $row_of $row_name]
  set row_box [$row getBBox]

  set prefix [format "spare_%02d" $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set members {}
  set left $start
  foreach {role master} $cluster {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $start [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr start [$master getWidth]
    lappend members $inst
    if {[string match TIELO* [$master getName]]} {
      [$inst findITerm L] connect $low
    }
  }
  if {![llength [$low getITerms]]} {
    error "spares: the cluster has no TIELO cell"
  }
  take $row_name $left $start
  lappend placed [list [expr {($left + $start) / 2}] [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]

  foreach inst $members {
    set flop [expr {[$inst findITerm SI] ne "NULL"}]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set name [$mterm getName]
      if {$flop && $name eq "CLK"} {
        $pin connect $clock
      } elseif {$flop && $name eq "SE"} {
        $pin connect $enable
      } elseif {$flop && $name eq "SI"} {
        continue
      } else {
        $pin connect $low
      }
    }
    # a don't-touch flip-flop stops the tree builder, so only the gates are held
    if {!$flop} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}

foreach centre $centres {
  add_cluster {*}$centre
}
set on_grid $index

# Rows that the grid leaves beyond the reach (the strips above and below the plane cache) get a
# cluster at their farthest point, until every row site is within the reach.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set step [expr {round($dbu)}]
proc farthest_site {} {
  global block placed step
  set worst {0 0 0}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set near inf
      foreach centre $placed {
        set near [expr {min($near, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
      }
      if {$near > [lindex $worst 0]} {
        set worst [list $near $x $y]
      }
    }
  }
  return $worst
}
while {1} {
  lassign [farthest_site] distance x y
  if {$distance <= $reach} break
  add_cluster $x $y
}
set row_reach [expr {$distance / $dbu}]

global_connect

set after [utilization]
puts [format "spares: %d clusters of %d cells, %.1f um wide, %d on the grid of pitch at most %s um" \
  $index [expr {[llength $cluster] / 2}] [expr {double($cluster_width) / $dbu}] $on_grid $::env(SPARE_PITCH)]
puts [format "spares: every row site within %.1f um of a cluster centre" $row_reach]
puts [format "spares: largest move from the grid %.1f um" $farthest]
puts [format "spares: starting utilization %.2f%% without spares, %.2f%% with them" $before $after]
if {$after < $::env(CORE_UTILIZATION_MIN) || $after > $::env(CORE_UTILIZATION_MAX)} {
  error [format "spares: utilization %.2f%% outside %s%% to %s%%" $after $::env(CORE_UTILIZATION_MIN) $::env(CORE_UTILIZATION_MAX)]
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
