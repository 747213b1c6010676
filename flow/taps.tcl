source flow/open.tcl

# rows stop at the keep-out, so neither cells nor supply rails enter it
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach box $keepouts {
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
    if {[$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set x0 [$bounds xMin]
    set x1 [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set left [expr {([$box xMin] - $x0) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left $spacing
    }
    set start [expr {$x0 + (([$box xMax] - $x0 + $spacing - 1) / $spacing) * $spacing}]
    set right [expr {($x1 - $start) / $spacing}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $spacing
    }
  }
}

# rows stop short of the macros by their halo
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
