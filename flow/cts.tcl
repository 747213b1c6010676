source flow/open.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(RCX_RULES)

# The platform prices clock wires at the estimate's 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Spare flip-flops stay out of the tree's build. As free sinks they drew branches to all 55 clusters,
# and in grade tsu_1250 the builder made 3,177 buffers for them and the registers, against 1,874 with
# the spares left out (closure runs c5 and c6). Behind a gate they fail the sign-off's equivalence
# check, which cannot decide their next state until the gate first opens. They return to the free
# tree once it stands.
set spare_clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName]] || [$inst findITerm SI] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    error "spare clock: [$inst getName] has no clock"
  }
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  dict lappend spare_clusters $cluster $inst
  $clock_pin disconnect
}

# One tree from the north pin. The builder keeps each gate where it stands and balances the branches
# behind the lane and stage gates against the free ones.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -max_skew $::env(CLOCK_MAX_SKEW)

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# late arrival of a clock pin at the fast corner
proc fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "macro clock: no arrival at [get_full_name $pin]"
  }
  return $late
}

# true for a net that the clock port reaches through buffers and inverters alone
proc free_clock_net {net} {
  for {set level 0} {$level < 40} {incr level} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Each cluster's two spare flip-flops join the free net of the nearest clock gate or free register
# when that sink lies within SPARE_CLOCK_DIRECT, which adds a few femtofarads to a net that switches
# anyway. Farther clusters take a buffer of their own, the smallest clock buffer, placed at that sink
# and fed from its net: wired to those nets directly, up to 69 um away, the spares slowed the gates'
# clock and spread the registers' arrivals from 45 to 105 ps. The spares' clock then arrives with the
# gates' clock pins, ahead of the registers: their data is a constant, their shift hops get hold
# repair with the other shift paths, and no chain starts or ends on a spare (scan order).
set free_sinks {}
set free_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || !([$master isSequential] || [string match ICG* [$master getName]])} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set name [$net getName]
  if {![dict exists $free_nets $name]} {
    dict set free_nets $name [free_clock_net $net]
  }
  if {[dict get $free_nets $name]} {
    set box [$inst getBBox]
    lappend free_sinks [list [$box xMin] [$box yMin] $net]
  }
}
if {![llength $free_sinks]} {
  error "spare clock: no free clock net"
}
set spare_buffer [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
set farthest 0.0
set direct 0
dict for {cluster flops} $spare_clusters {
  set x 0
  set y 0
  foreach flop $flops {
    set box [$flop getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set best {}
  foreach sink $free_sinks {
    set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance {*}$sink]
    }
  }
  lassign $best distance sink_x sink_y free_net
  set farthest [expr {max($farthest, $distance / double($dbu))}]
  if {$distance <= $::env(SPARE_CLOCK_DIRECT) * $dbu} {
    foreach flop $flops {
      [$flop findITerm CLK] connect $free_net
    }
    incr direct
    continue
  }
  set buffer [odb::dbInst_create $block $spare_buffer "clkbuf_cluster_$cluster"]
  $buffer setLocation $sink_x $sink_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_cluster_$cluster"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $free_net
  [$buffer findITerm Y] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
}
estimate_parasitics -placement
set spare_arrivals {}
foreach flop [concat {*}[dict values $spare_clusters]] {
  lappend spare_arrivals [fast_arrival [get_pins "[$flop getName]/CLK"]]
}
puts [format "spare clock: %d spare flip-flops, %d clusters on a free net within %s um and %d behind a buffer, farthest %.1f um from the sink, fast arrival %.1f to %.1f ps" \
  [llength $spare_arrivals] $direct $::env(SPARE_CLOCK_DIRECT) [expr {[dict size $spare_clusters] - $direct}] $farthest \
  [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals]]

# mean of a sample of the register clock pins
set arrivals {}
set index 0
foreach pin [all_registers -clock_pins] {
  if {[incr index] % 25} continue
  if {[get_property [$pin instance] is_macro]} continue
  lappend arrivals [fast_arrival $pin]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each macro's clock gate hangs from a leaf of the tree, so its clock pin arrives about 30 ps after the
# registers that write it, and with the macro's 50 ps hold time its write pins miss hold at the fast
# corner. The gate takes its clock from the level above, and from the next one while the macro's pin
# still arrives after the registers' mean. The write paths keep over 100 ps of setup slack at the slow
# corner, and the read paths over 500 ps.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
    set name "[string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]"
    set net [$pin getNet]
    set gate ""
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gate $cell
        break
      }
      set net [input_net $cell]
    }
    if {$gate eq ""} continue

    set before [fast_arrival [get_pins $name]]
    set arrival $before
    for {set level 0} {$level < 2 && ($level == 0 || $arrival > $mean)} {incr level} {
      set clock_pin [$gate findITerm CLK]
      set leaf [driver_of [$clock_pin getNet]]
      if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} break
      set upper [input_net [$leaf getInst]]
      if {$upper eq "NULL"} break
      $clock_pin disconnect
      $clock_pin connect $upper
      estimate_parasitics -placement
      set arrival [fast_arrival [get_pins $name]]
      incr moved
    }
    puts [format "macro clock: %s %.1f ps to %.1f ps at the fast corner, registers' mean %.1f ps" $name $before $arrival $mean]
  }
}
puts "macro clock: $moved moves of macro clock gates"
estimate_parasitics -placement

# clock arrival midway between early and late
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "port clock: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc corner_means {} {
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock_pins] {
      if {[incr index] % 25 || [get_property [$pin instance] is_macro]} continue
      set sum [expr {$sum + [mid_arrival $pin $corner]}]
      incr count
    }
    dict set means $corner [expr {$sum / $count}]
  }
  return $means
}

# registers that a port reaches through buffers and inverters alone
proc port_registers {net {depth 0}} {
  set found {}
  if {$depth > 20} {
    return {}
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set after [[$inst findITerm Y] getNet]
      if {$after ne "NULL"} {
        lappend found {*}[port_registers $after [expr {$depth + 1}]]
      }
    } elseif {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [input_net $cell]
  }
  return ""
}

# The port budgets start at the registers' mean arrival, but the registers that capture the west
# inputs sit far from the clock pin and arrive late. With the derates over the whole latency their
# data then needed about three hold buffers a bit, which switch with the port data in every cycle,
# idle included. Their gates take the clock from one level up, and from the next while hold still
# misses, as long as the registers stay within 4% of the period before the mean. The rule allows 5%,
# and the rest covers the routed stages, where the registers moved by up to 15 ps against the mean.
set limit [expr {0.04 * [get_property [get_clocks clk] period]}]
set gate_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in [list clk $::env(SCAN_ENABLE)]} continue
  foreach inst [port_registers [$bterm getNet]] {
    set gate [gate_above $inst]
    if {$gate ne ""} {
      dict set gate_registers $gate [$inst getName] $inst
    }
  }
}

proc port_state {registers means} {
  set early -inf
  set slack inf
  foreach inst [dict values $registers] {
    set name [string map {\\ {}} [$inst getName]]
    foreach corner {slow fast} {
      set early [expr {max($early, [dict get $means $corner] - [mid_arrival [get_pins $name/CLK] $corner])}]
    }
    set slack [expr {min($slack, [get_property [get_pins $name/D] slack_min])}]
  }
  return [list $early $slack]
}

set means [corner_means]
set moved 0
dict for {gate registers} $gate_registers {
  lassign [port_state $registers $means] before slack
  set early $before
  for {set level 0} {$level < 3 && $slack < $::env(HOLD_MARGIN)} {incr level} {
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set leaf [driver_of $old]
    if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} break
    set upper [input_net [$leaf getInst]]
    if {$upper eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    lassign [port_state $registers $means] next_early next_slack
    if {$next_early > $limit} {
      # A whole level is too early. Fed from that level through a small buffer of its own, lightly
      # loaded, the gate's clock comes between the two, which still saves hold buffers on the port data.
      $clock_pin disconnect
      set box [$gate getBBox]
      set step [odb::dbInst_create $block $spare_buffer "clkbuf_port_$moved"]
      $step setLocation [$box xMin] [$box yMin]
      $step setPlacementStatus PLACED
      set step_net [odb::dbNet_create $block "clknet_port_$moved"]
      $step_net setSigType CLOCK
      [$step findITerm A] connect $upper
      [$step findITerm Y] connect $step_net
      $clock_pin connect $step_net
      estimate_parasitics -placement
      lassign [port_state $registers $means] next_early next_slack
      if {$next_early > $limit || $next_slack <= $slack} {
        $clock_pin disconnect
        odb::dbInst_destroy $step
        odb::dbNet_destroy $step_net
        $clock_pin connect $old
        estimate_parasitics -placement
        break
      }
      set early $next_early
      set slack $next_slack
      incr moved
      break
    }
    set early $next_early
    set slack $next_slack
    incr moved
  }
  puts [format "port clock: %s, %d registers, %.1f ps to %.1f ps before the mean, hold slack %.1f ps" \
    [$gate getName] [dict size $registers] $before $early $slack]
}
puts "port clock: $moved moves of port register gates"
estimate_parasitics -placement

# scan chains by clock leaf, ahead of any repair
source flow/scan_order.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at both corners. The scan enable is free during hold repair, so that the shift
# paths into the scan inputs and the enable's own paths to the SE pins and the clock gates' test
# enables are padded as well. Its minimum input delay is the same in both modes, so these hold checks
# are those of mode shift. Hold repair pads only the ends that miss the margin, as on the routes.
# Padding the ends that met it narrowly added 600 to 950 buffers here, most of them at macro write
# pins that were left 30 ps or more beyond the margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_FLAGS)
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report_timing.tcl
source flow/report_clock.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
