source flow/open.tcl

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

# round down to a multiple of step, all in microns
proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# cell and macro area against the fixed outline
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# macros, pins and rows share this grid: rows (0.27), sites (0.054) and M4/M5 tracks (0.048)
set grid_y 2.16
set grid_x 0.432
set die $::env(DIE_AREA)
set core $::env(CORE_AREA)
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {100.0 * $cell_area / $core_width / $core_height}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $core_width $core_height $utilization]

# the outline is the chip's, so a netlist that no longer fits it stops here
if {$utilization < $::env(CORE_UTILIZATION_MIN) || $utilization > $::env(CORE_UTILIZATION_MAX)} {
  error [format "floorplan: utilization %.2f%% outside %s%% to %s%% of the fixed core" \
    $utilization $::env(CORE_UTILIZATION_MIN) $::env(CORE_UTILIZATION_MAX)]
}

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# macros by owner
proc macros_under {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set core_middle [expr {($core_y0 + $core_y1) / 2}]

# position buffer: west edge, stacked, pins facing east
set position_macros [macros_under $::env(POSITION_MACROS)]
lassign [macro_size [lindex $position_macros 0]] width height
set y [snap [expr {$core_middle + [llength $position_macros] * $height / 2}] $grid_y]
foreach inst $position_macros {
  set y [expr {$y - $height}]
  place $inst $core_x0 $y MY
}

# plane cache: two columns back to back at the east edge, the west one facing west.
# Stacked macros stand apart, because the lowest pin of the upper one sits 48 nm above its edge and
# the router can't reach it beside the obstruction of the lower one.
set cache_macros [macros_under $::env(CACHE_MACROS)]
lassign [macro_size [lindex $cache_macros 0]] width height
set rows [expr {[llength $cache_macros] / 2}]
set stack_gap $::env(PLANE_CACHE_STACK_GAP)
set east_x [snap [expr {$die_x1 - $::env(PLANE_CACHE_CHANNEL) - $width}] $grid_x]
set west_x [snap [expr {$east_x - $::env(PLANE_CACHE_GAP) - $width}] $grid_x]
set top [snap [expr {$core_middle + ($rows * $height + ($rows - 1) * $stack_gap) / 2}] $grid_y]
set index 0
foreach inst $cache_macros {
  set y [expr {$top - ($index % $rows + 1) * $height - ($index % $rows) * $stack_gap}]
  if {$index < $rows} {
    place $inst $west_x $y R0
  } else {
    place $inst $east_x $y MY
  }
  incr index
}

# transformed-vertex caches: one stacked pair a lane, against the outer edge of its band
set lanes {}
foreach inst [macros_under $::env(TVC_MACROS)] {
  regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  dict lappend lanes $lane $inst
}
set lane_count [dict size $lanes]
set band [expr {$core_height / $lane_count}]

# one column of TVC pairs holds two lanes at this height; the pairs of a third lane would overlap
lassign [macro_size [lindex [dict get $lanes 0] 0]] width height
set stacks [expr {$lane_count * [llength [dict get $lanes 0]] * $height}]
if {$lane_count > 2 || $stacks > $core_height} {
  error "floorplan: $lane_count lanes of TVC pairs need $stacks um of one column, the plan covers one and two lanes"
}
set tvc_x [snap [expr {$core_x0 + $::env(TVC_ACROSS) * $core_width}] $grid_x]
dict for {lane pair} $lanes {
  lassign [macro_size [lindex $pair 0]] width height
  set stack [expr {[llength $pair] * $height}]
  if {$lane == 0} {
    set y [snap [expr {$core_y1 - $stack}] $grid_y]
  } elseif {$lane == $lane_count - 1} {
    set y [expr {ceil($core_y0 / $grid_y) * $grid_y}]
  } else {
    set y [snap [expr {$core_y1 - ($lane + 0.5) * $band - $stack / 2}] $grid_y]
  }
  foreach inst $pair {
    place $inst $tvc_x $y MY
    set y [expr {$y + $height}]
  }
}

# monitor keep-out: no cells, and no wires below M5. The placement blockage is widened by a clearance and
# then to whole rows and sites, so the rails on its edge and the supply vias on them stay clear of the
# routing blockage and keep the cells next to it supplied.
lassign $::env(KEEPOUT_CENTER) across up
set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set center_x [expr {$core_x0 + $across * $core_width}]
set center_y [expr {$core_y0 + $up * $core_height}]
set keepout [lmap value [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]] {microns $value}]
set tech [[ord::get_db] getTech]
foreach name $::env(KEEPOUT_LAYERS) {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout
}
set reach [expr {$half + $::env(KEEPOUT_CLEARANCE)}]
set placement_x0 [expr {$core_x0 + [snap [expr {$center_x - $reach - $core_x0}] $site_width]}]
set placement_y0 [expr {$core_y0 + [snap [expr {$center_y - $reach - $core_y0}] $row_height]}]
set placement_x1 [expr {$core_x0 + ceil(($center_x + $reach - $core_x0) / $site_width - 1e-9) * $site_width}]
set placement_y1 [expr {$core_y0 + ceil(($center_y + $reach - $core_y0) / $row_height - 1e-9) * $row_height}]
odb::dbBlockage_create $block {*}[lmap value [list $placement_x0 $placement_y0 $placement_x1 $placement_y1] {microns $value}]

# pins at the places of the pin table, which holds every port
set placed {}
set table [open $::env(PIN_TABLE)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} continue
  lassign [split $line ","] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: pin table names $name, which is no port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $table

foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$port getName]]} {
    error "floorplan: port [$port getName] has no row in the pin table"
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
