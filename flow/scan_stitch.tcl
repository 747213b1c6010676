source flow/open.tcl

set chains $::env(SCAN_CHAINS)
set strip [expr {round(2.0 * $dbu)}]

# scan flip-flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: $count scan flip-flops for $chains chains"
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# An output port stays tied low until its chain ends there. Free it, and sweep the buffers and tie cell
# that then drive nothing.
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
  }
  set inputs {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unread $input
  }
}

proc free_port {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    drop_unread $net
  }
}

# Chains by place alone, until the tree stage orders them again by clock leaf. Each chain takes a
# column of equal count. It runs down the west half of its column and back up the east half, in
# strips of alternating direction, so that both ends lie at its pins on the north edge.
set flops [lsort -integer -index 0 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set column [lrange $flops $first $last]
  set half [expr {[llength $column] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop x y inst
      set row [expr {$y / $strip}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    if {$side eq "west"} {
      set keyed [lsort -integer -decreasing -index 0 $keyed]
    } else {
      set keyed [lsort -integer -index 0 $keyed]
    }
    lappend order {*}[lmap item $keyed {lindex $item 2}]
  }

  # a synchronizer's first stage never ends a chain
  set tail [lindex $order end]
  if {[string match $::env(SCAN_SYNC_FIRST) [$tail getName]]} {
    set order [lreplace $order end-1 end $tail [lindex $order end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out "scan_out\[$chain\]"
  free_port $out
  [$block findBTerm $out] connect $previous

  lappend lengths [llength $order]
}

puts "scan stitch: $count flip-flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
