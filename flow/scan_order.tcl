set chains $::env(SCAN_CHAINS)

# scan flip-flops by clock leaf, the net on their clock pin
set leaves {}
set count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "scan order: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  dict lappend leaves [$leaf getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  incr count
}
if {$count < 2 * $chains} {
  error "scan order: $count scan flip-flops for $chains chains"
}

# a piece is the flip-flops of one leaf, or part of them, with their middle
proc piece {flops} {
  set x 0
  set y 0
  foreach flop $flops {
    incr x [lindex $flop 0]
    incr y [lindex $flop 1]
  }
  set size [llength $flops]
  return [list [expr {$x / $size}] [expr {$y / $size}] $flops]
}

set pieces [lmap flops [dict values $leaves] {piece $flops}]

# Pieces in order along x, dealt into bins of the given sizes. A piece that straddles two bins is
# split by the x of its flip-flops.
proc deal {pieces sizes} {
  set bins {}
  set bin {}
  set sizes [lassign $sizes room]
  foreach piece [lsort -integer -index 0 $pieces] {
    set flops [lsort -integer -index 0 [lindex $piece 2]]
    while {[llength $flops]} {
      if {$room == 0} {
        lappend bins $bin
        set bin {}
        set sizes [lassign $sizes room]
      }
      set taken [expr {min($room, [llength $flops])}]
      lappend bin [piece [lrange $flops 0 $taken-1]]
      set flops [lrange $flops $taken end]
      incr room -$taken
    }
  }
  lappend bins $bin
  return $bins
}

# a leg takes its pieces by the middle of their flip-flops, each from the last flip-flop before
proc leg {pieces south x y} {
  set order {}
  foreach piece [lsort -integer [expr {$south ? "-decreasing" : "-increasing"}] -index 1 $pieces] {
    set flops [tour [lindex $piece 2] $x $y]
    lappend order {*}$flops
    lassign [lindex $flops end] x y
  }
  return [list $order $x $y]
}

# A path through the flip-flops of one piece from the last hop: nearest neighbour first, then
# reversed stretches wherever that shortens it.
proc tour {flops x y} {
  set start [list $x $y]
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path $flop
    lassign $flop x y
  }

  set last [expr {[llength $path] - 1}]
  set better 1
  while {$better} {
    set better 0
    for {set first 0} {$first < $last} {incr first} {
      lassign [expr {$first ? [lindex $path $first-1] : $start}] before_x before_y
      lassign [lindex $path $first] first_x first_y
      set old_in [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
      for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
        lassign [lindex $path $end] end_x end_y
        set gain [expr {$old_in - abs($end_x - $before_x) - abs($end_y - $before_y)}]
        if {$end < $last} {
          lassign [lindex $path $end+1] after_x after_y
          set gain [expr {$gain + abs($after_x - $end_x) + abs($after_y - $end_y) - abs($after_x - $first_x) - abs($after_y - $first_y)}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 $first-1] [lreverse [lrange $path $first $end]] [lrange $path $end+1 end]]
          set better 1
          lassign [lindex $path $first] first_x first_y
          set old_in [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
        }
      }
    }
  }
  return $path
}

# Each chain takes a column of equal count and runs down its west half and back up its east half,
# so that both ends lie at its pins on the north edge.
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
}
set orders {}
set chain 0
foreach column [deal $pieces $sizes] {
  set size [lindex $sizes $chain]
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lassign [deal $column [list [expr {$size / 2}] [expr {$size - $size / 2}]]] west east
  lassign [leg $west 1 [$pin xMin] [$pin yMin]] down x y
  lassign [leg $east 0 $x $y] up
  set order [lmap flop [concat $down $up] {lindex $flop 2}]

  # A synchronizer's first stage never ends a chain. A spare flip-flop, clocked ahead of the registers
  # (clock tree stage), neither starts nor ends one, where the scan ports' budgets would hold its clock
  # to the registers' mean: the nearest stage that may stand there takes its place.
  set index 0
  while {[string match spare_* [[lindex $order $index] getName]]} {
    incr index
  }
  set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
  set index [expr {[llength $order] - 1}]
  while {[string match spare_* [[lindex $order $index] getName]] ||
         [string match $::env(SCAN_SYNC_FIRST) [[lindex $order $index] getName]]} {
    incr index -1
  }
  lappend order [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend orders $order
  incr chain
}

# Free every scan input and the pin that feeds each scan-out port, then remove the buffers and
# inverters that only fed them. The input buffers at the scan-in ports stay.
proc chain_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_pins {inst output} {
  set found {}
  foreach pin [$inst getITerms] {
    if {$output ? [$pin isOutputSignal] : [$pin isInputSignal]} {
      lappend found $pin
    }
  }
  return $found
}

proc drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
    set driver $pin
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![chain_cell $inst]} return
    set input [[lindex [signal_pins $inst 0] 0] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} return
    odb::dbInst_destroy $inst
    drop_unread $input
  }
  odb::dbNet_destroy $net
}

set freed {}
foreach order $orders {
  foreach inst $order {
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      $pin disconnect
      lappend freed [$net getName]
    }
  }
}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tail $port
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [chain_cell [$pin getInst]]} {
        set tail [lindex [signal_pins [$pin getInst] 0] 0]
      }
    }
    if {$tail eq $port} {
      $port disconnect
    } elseif {[$tail getNet] ne "NULL"} {
      lappend freed [[$tail getNet] getName]
      $tail disconnect
    }
  }
  lappend tails $tail
}
set swept [llength [$block getInsts]]
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_unread $net
  }
}
set swept [expr {$swept - [llength [$block getInsts]]}]

# each scan-in port through its input buffer
proc head_net {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [$pin getInst]
      }
    }
    if {[llength $loads] != 1 || ![chain_cell [lindex $loads 0]]} {
      return $net
    }
    set net [[lindex [signal_pins [lindex $loads 0] 1] 0] getNet]
  }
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

set chain 0
foreach order $orders tail $tails {
  set previous [head_net $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $tail connect $previous
  incr chain
}

set lengths [lmap order $orders {llength $order}]
puts "scan order: $count flip-flops of [dict size $leaves] clock leaves in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $swept chain buffers removed"

source flow/scan_chains.tcl
