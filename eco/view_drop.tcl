# View drop, setup control bits 11:8, in spare cells of the routed base. Four spare flip-flops near
# the configuration unit hold the bits by feedback, since spare flip-flops are clocked on every
# cycle: D = enable ? (value and not reset) : Q, with the control gate's enable as the select. At the
# dispatcher an OA22 on the mask input of each fetched view bit removes the dropped view.

# slack that a net of the value bit's buffer tree must keep before it takes another load
set value_min_setup 60.0
set value_min_hold 10.0

proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "view drop: no instance $name"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "view drop: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {length} {
  return [format %.1f [expr {$length / $::dbu}]]
}

# registers and gates of the base, by their names in the RTL
set control_gate [find_inst u_config.u_control_gate.u_icg]
set enable [net_of $control_gate ENA]
set reset_flop [find_inst {u_config.rst_q$_DFF_P_}]
set reset_n [net_of $reset_flop QN]
set value_flops {}
set view_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend value_flops [find_inst "u_ingress.head_pkt_q\[[expr {8 + $bit}]\]\$_DFF_P_"]
  lappend view_flops [find_inst "u_dispatch.fetch_views_q\[$bit\]\$_DFF_P_"]
}

# Free spares: inputs on their cluster's tie net and no output net. A spare flip-flop keeps its
# clock, scan enable and chain, and only its D input is tied.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z]+)\d*$} [$inst getName] -> cluster kind]} continue
  if {$kind eq "tie"} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$kind eq "flop"} {
      if {$pin eq "D" && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set tied 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        set tied 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}

set taken {}
proc take {kind role at} {
  set best ""
  foreach inst [dict get $::free $kind] {
    if {[dict exists $::taken [$inst getName]]} continue
    set length [distance [center_of $inst] $at]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "view drop: no free spare $kind left for $role"
  }
  dict set ::taken [$best getName] [list $role [[$best getMaster] getName]]
  puts "view drop: $role takes [$best getName], [microns $best_length] um from its mark"
  return $best
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center_of $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The control gate's enable arrives late in the cycle, so each bit keeps its flip-flop, select,
# clear and enable inverter in one cluster, in the clusters nearest the enable's driver, and one
# buffer beside that driver is the only new pin on the enable.
set enable_driver [$enable getFirstOutput]
set enable_at [center_of [$enable_driver getInst]]
set clusters {}
foreach kind {flop ao nor inv} {
  foreach inst [dict get $free $kind] {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    dict set clusters $cluster $kind 1
  }
}
set ranked {}
dict for {cluster kinds} $clusters {
  if {[dict size $kinds] < 4} continue
  set tie [$block findInst spare_${cluster}_tie]
  lappend ranked [list [distance [center_of $tie] $enable_at] $cluster]
}
set ranked [lsort -real -index 0 $ranked]
if {[llength $ranked] < 4} {
  error "view drop: only [llength $ranked] clusters hold a free flip-flop, AO22, NOR2 and inverter"
}

set flops {}
set selects {}
set clears {}
set enable_inverters {}
for {set bit 0} {$bit < 4} {incr bit} {
  set at [center_of [$block findInst spare_[lindex $ranked $bit 1]_tie]]
  set flop [take flop "drop_flop\[$bit\]" $at]
  lappend flops $flop
  lappend selects [take ao "drop_select\[$bit\]" [center_of $flop]]
  lappend clears [take nor "drop_clear\[$bit\]" [center_of $flop]]
  lappend enable_inverters [take inv "enable_inverter\[$bit\]" [center_of $flop]]
}

set enable_buffer [take buf enable_buffer $enable_at]
set reset_inverter [take inv reset_inverter [centroid $clears]]

# Each value bit comes from the head packet register through its tree of buffers and inverters:
# the net nearest the bit's select whose paths keep the slack above, with an inverter where that
# net carries the true value.
proc one_way {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc value_nets {flop} {
  set found {}
  set front [list [list [net_of $flop QN] 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net inverted
    lappend found $entry
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![one_way $inst]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend front [list [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}

proc net_slack {net} {
  set driver [$net getFirstOutput]
  set pin [get_pins [pin_path $driver]]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc nearest_pin {net at} {
  set best ""
  foreach iterm [$net getITerms] {
    set length [distance [center_of [$iterm getInst]] $at]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

set values {}
set value_inverters {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $value_flops $bit]
  set at [center_of [lindex $selects $bit]]
  set best ""
  foreach entry [value_nets $flop] {
    lassign $entry net inverted
    lassign [net_slack $net] setup hold
    if {$setup < $value_min_setup || $hold < $value_min_hold} continue
    set length [nearest_pin $net $at]
    if {$best eq "" || $length < $best_length} {
      set best $entry
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "view drop: no net of [$flop getName]'s tree keeps [format %.0f $value_min_setup] ps of setup slack"
  }
  lassign $best net inverted
  puts [format "view drop: value bit %d from net %s (%s), %s um from its select" $bit [$net getName] \
    [expr {$inverted ? "true" : "inverted"}] [microns $best_length]]
  eco_watch [pin_path [$net getFirstOutput]]
  if {$inverted} {
    lappend value_inverters $bit [take inv "value_inverter\[$bit\]" $at] $net
  }
  lappend values $net
}

# The view mask arrives early and the rest of the view term late, so each view bit is gated on
# the mask input of the AND gate that drives the fetched view bit, at the gate nearest it. The
# register's D pin is gated instead only where no such input is found.
set gates {}
set gated_pins {}
for {set bit 0} {$bit < 4} {incr bit} {
  set view_flop [lindex $view_flops $bit]
  set mask_nets {}
  foreach entry [value_nets [find_inst "u_ingress.head_pkt_q\[[expr {21 + $bit}]\]\$_DFF_P_"]] {
    lassign $entry net inverted
    if {!$inverted} continue
    dict set mask_nets [$net getName] 1
  }
  set driver [[net_of $view_flop D] getFirstOutput]
  set pin "NULL"
  if {[regexp {^AND\d} [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $mask_nets [[$iterm getNet] getName]]} {
        if {$pin ne "NULL"} {
          error "view drop: [[$driver getInst] getName] reads mask bit $bit twice"
        }
        set pin $iterm
      }
    }
  }
  if {$pin eq "NULL"} {
    set pin [$view_flop findITerm D]
  }
  puts "view drop: view bit $bit gated at [pin_path $pin]"
  lappend gated_pins $pin
  lappend gates [take oa "view_gate\[$bit\]" [center_of [$pin getInst]]]
  eco_watch [pin_path [$view_flop findITerm D]]
}

dict for {name role} $taken {
  [$block findInst $name] setDoNotTouch 0
}

foreach pin [list [pin_path [$enable getFirstOutput]] [pin_path [$reset_n getFirstOutput]]] {
  eco_watch $pin
}

# move a tied input of a spare to a net
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  return $net
}

foreach {bit inverter net} $value_inverters {
  lset values $bit [output_net $inverter Y "view_drop_value_n\[$bit\]"]
  attach $inverter A $net
}

set enable_b [output_net $enable_buffer Y view_drop_enable]
attach $enable_buffer A $enable
set reset [output_net $reset_inverter Y view_drop_reset]
attach $reset_inverter A $reset_n

for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $flops $bit]
  set select [lindex $selects $bit]
  set clear [lindex $clears $bit]
  set gate [lindex $gates $bit]
  set view_flop [lindex $view_flops $bit]
  set kept [net_of $flop QN]

  # select = enable ? not value : not Q, and D is its complement unless reset
  set enable_n [output_net [lindex $enable_inverters $bit] Y "view_drop_enable_n\[$bit\]"]
  attach [lindex $enable_inverters $bit] A $enable_b
  set select_net [output_net $select Y "view_drop_select\[$bit\]"]
  attach $select A1 $enable_n
  attach $select A2 $kept
  attach $select B1 $enable_b
  attach $select B2 [lindex $values $bit]
  set next [output_net $clear Y "view_drop_next\[$bit\]"]
  attach $clear A $select_net
  attach $clear B $reset
  attach $flop D $next

  # view = mask and not dropped; A2 and B2 stay tied low
  set pin [lindex $gated_pins $bit]
  set view [$pin getNet]
  set gated [output_net $gate Y "view_drop_view\[$bit\]"]
  attach $gate A1 $view
  attach $gate B1 $kept
  attach [$pin getInst] [[$pin getMTerm] getName] $gated
}

foreach flop $flops {
  eco_watch_new "[$flop getName]/D"
}
foreach gate $gates {
  eco_watch_new "[$gate getName]/B1"
}

dict for {name role} $taken {
  set inst [$block findInst $name]
  if {![string match *flop* $name]} {
    $inst setDoNotTouch 1
  }
}

# the spares by role, for the netlist-level change and the records
set map [open $::env(REPORTS_DIR)/view_drop_map.txt w]
dict for {name role} $taken {
  puts $map "[lindex $role 0] $name [lindex $role 1]"
}
close $map
