source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# cells and their area by zone
set lanes {}
set area [dict create west 0.0 east 0.0 lanes 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    dict lappend lanes $lane $inst
    dict set area lanes [expr {[dict get $area lanes] + [cell_area $inst]}]
    continue
  }
  # cells of no unit (top-level glue and the reset synchronizer) count to the west strip
  set unit [lindex [split $name .] 0]
  set zone west
  if {$unit in $::env(EAST_UNITS)} {
    set zone east
  }
  dict set area $zone [expr {[dict get $area $zone] + [cell_area $inst]}]
}

# lane bands run from the west units to the plane cache. The west units and what the plane cache's
# own channel can't hold take a strip each at the place density.
set core [$block getCoreArea]
set height [expr {double([$core dy])}]
set cache_x [$core xMax]
set west_x [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match $::env(CACHE_MACROS) [$inst getName]]} {
    set cache_x [expr {min($cache_x, [$box xMin])}]
  }
  if {[string match $::env(POSITION_MACROS) [$inst getName]]} {
    set west_x [expr {max($west_x, [$box xMax])}]
  }
}
set density $::env(PLACE_DENSITY)
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band_x0 [expr {round($west_x + $halo + [dict get $area west] / $density / $height)}]
set channel [expr {($::env(PLANE_CACHE_CHANNEL) - 2 * $::env(MACRO_ROWS_HALO_X)) * $dbu * $height}]
set band_x1 [expr {round($cache_x - $halo - max(0.0, [dict get $area east] / $density - $channel) / $height)}]
set band [expr {$height / max(1, [dict size $lanes])}]
puts [format "lane bands from x %.1f to %.1f um, lane cells %.0f um2" \
  [expr {$band_x0 / $dbu}] [expr {$band_x1 / $dbu}] [expr {[dict get $area lanes] / $dbu / $dbu}]]

# Regions hold their cells as fences and keep all others out, so they bind the first placement
# only and are removed before repair buffers and the clock tree need room.
set regions {}
dict for {lane cells} $lanes {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  set top [expr {round([$core yMax] - $lane * $band)}]
  odb::dbBox_create $region $band_x0 [expr {round($top - $band)}] $band_x1 $top
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $cells {
    $group addInst $inst
  }
  lappend regions $region $group
}

global_placement -timing_driven -density $density -random_seed $::env(GPL_SEED)

foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

write_db $::env(OUTPUT_DB)
