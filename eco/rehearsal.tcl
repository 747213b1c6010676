# A spare buffer goes into a two-pin net beside its cluster, with the function unchanged. The net
# must have setup and hold slack to spare, and lie on no clock, scan enable or reset tree.
set min_setup_slack 150.0
set min_hold_slack 30.0
set reach [expr {20.0 * $dbu}]

proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc one_way {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

# nets of the trees that fan out from the clock, the scan enable and the synchronized reset,
# through buffers, inverters and clock gates
set tree_nets {}
set ports [list $::env(SCAN_ENABLE)]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_full_name $source]
  }
}
set front [lmap port $ports {[$block findBTerm $port] getNet}]
foreach inst [$block getInsts] {
  if {![string match *u_rst_sync* [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend front [$pin getNet]
    }
  }
}
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $tree_nets [$net getName]]} continue
  dict set tree_nets [$net getName] 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![one_way $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}

# spare buffers still free, input on the cluster's tie net and output open, in bins of the reach
set spares {}
proc bin_of {at} {
  return [list [expr {int([lindex $at 0] / $::reach)}] [expr {int([lindex $at 1] / $::reach)}]]
}
foreach inst [$block getInsts] {
  if {![string match spare_*_buf [$inst getName]]} continue
  set input [$inst findITerm A]
  if {[[$inst findITerm Y] getNet] ne "NULL" || [$input getNet] eq "NULL" || ![string match spare_*_low [[$input getNet] getName]]} continue
  set at [center_of $input]
  dict lappend spares [bin_of $at] [list $inst $at]
}
if {![dict size $spares]} {
  error "rehearsal: no free spare buffer"
}

# two-pin signal nets near a spare, shortest detour first
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch] || [$net isSpecial]} continue
  set pins [$net getITerms]
  if {[llength $pins] != 2 || [dict exists $tree_nets [$net getName]]} continue
  lassign $pins driver load
  if {[$load isOutputSignal]} {
    lassign $pins load driver
  }
  if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
  set driver_inst [$driver getInst]
  set load_inst [$load getInst]
  if {[[$driver_inst getMaster] isBlock] || [[$load_inst getMaster] isBlock]} continue
  if {[string match spare_* [$driver_inst getName]] || [string match spare_* [$load_inst getName]]} continue
  if {[[$load getMTerm] getName] in {CLK SE SI ENA}} continue
  set from [center_of $driver]
  set to [center_of $load]
  lassign [bin_of $to] column row
  set near_spares {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $spares $key]} {
        lappend near_spares {*}[dict get $spares $key]
      }
    }
  }
  foreach spare $near_spares {
    lassign $spare inst at
    set near [distance $at $to]
    if {$near > $reach || [distance $at $from] > $reach} continue
    lappend candidates [list [expr {[distance $from $at] + $near - [distance $from $to]}] [$net getName] $driver $load $inst]
  }
}

set chosen {}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate detour name driver load spare
  set pin [get_pins [pin_name $load]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup < $min_setup_slack || $hold < $min_hold_slack} continue
  set chosen $candidate
  break
}
if {![llength $chosen]} {
  error "rehearsal: none of [llength $candidates] nets near a spare buffer has [format %.0f $min_setup_slack] ps of setup and [format %.0f $min_hold_slack] ps of hold slack"
}
lassign $chosen detour name driver load spare
puts [format "rehearsal: net %s (%s -> %s), spare %s, detour %.1f um, setup %.1f ps, hold %.1f ps" $name \
  [pin_name $driver] [pin_name $load] [$spare getName] [expr {$detour / $dbu}] $setup $hold]
eco_watch [pin_name $load]
eco_watch [pin_name $driver]

# the spare drives the load and the net drives the spare
set net [$block findNet $name]
set input [$spare findITerm A]
set output [$spare findITerm Y]
set buffered [odb::dbNet_create $block [$spare getName]_y]
$spare setDoNotTouch 0
$input disconnect
$input connect $net
$load disconnect
$load connect $buffered
$output connect $buffered

# the spare taken, for the spare check and the picture
set map [open $::env(REPORTS_DIR)/rehearsal_map.txt w]
puts $map "buffer [$spare getName] [[$spare getMaster] getName]"
close $map
