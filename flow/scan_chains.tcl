set chains $::env(SCAN_CHAINS)

# Buffers and inverters that repair put into the chains are passed through. Every other cell ends
# a trace, so functional fanout of a scan output is never followed.
proc scan_passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# the scan inputs and scan-out ports that a net reaches through buffers and inverters, and whether
# the way there inverts
proc scan_reach {net inverted} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found [list stage $inst $inverted]
    } elseif {[scan_passes $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_reach [$output getNet] [expr {$inverted ^ [scan_inverts $inst]}]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
      lappend found [list port $port $inverted]
    }
  }
  return $found
}

# Each chain from its scan-in port to its scan-out port, as pairs of a flip-flop and the polarity
# of its scan input against the data at the scan-in port. Every stage drives the next from QN.
proc scan_trace {chain} {
  set port_in [$::block findBTerm "scan_in\[$chain\]"]
  set port_out [$::block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "scan chains: no ports of chain $chain"
  }
  set net [$port_in getNet]
  set inverted 0
  set stages {}
  set seen {}
  while 1 {
    if {$net eq "NULL"} {
      error "scan chains: chain $chain is open after [llength $stages] stages"
    }
    set reached [scan_reach $net $inverted]
    if {[llength $reached] != 1} {
      set names [lmap target $reached {[lindex $target 1] getName}]
      error "scan chains: chain $chain reaches [llength $reached] scan inputs after [llength $stages] stages: [join $names {, }]"
    }
    lassign [lindex $reached 0] kind inst inverted
    if {$kind eq "port"} {
      if {$inst ne $port_out} {
        error "scan chains: chain $chain ends at [$inst getName]"
      }
      return [list $stages $inverted]
    }
    if {[dict exists $seen $inst]} {
      error "scan chains: chain $chain loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend stages [list $inst $inverted]
    set net [[$inst findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
}

proc polarity {inverted} {
  return [expr {$inverted ? "inverted" : "true"}]
}

# every scan flip-flop in exactly one chain
set traced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend traced [scan_trace $chain]
}
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr flops
  }
}
set lengths [lmap chain $traced {llength [lindex $chain 0]}]
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  error "scan chains: [tcl::mathop::+ {*}$lengths] of $flops scan flip-flops are in a chain"
}

# chain definitions: a header line for each chain with its ports, its length and the polarity at its
# scan-out port, then a line for each stage from scan-in to scan-out with the polarity at its scan input
set file [open $::env(CHAINS_FILE) w]
set chain 0
foreach definition $traced {
  lassign $definition stages inverted
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $stages] out [polarity $inverted]"
  foreach stage $stages {
    lassign $stage inst inverted
    puts $file "  [polarity $inverted] [string map {\\ {}} [$inst getName]]"
  }
  incr chain
}
close $file
puts "scan chains: [tcl::mathop::+ {*}$lengths] flip-flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], written to $::env(CHAINS_FILE)"
