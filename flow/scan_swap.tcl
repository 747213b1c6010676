source flow/open.tcl

# flip-flop cell to its scan twin, by base name without the threshold suffix
set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set db [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# the twins keep CLK, D and QN and add SE and SI; SI stays open until the chains are stitched.
# Clock gates have no twin and take scan_en on their own test enable.
set swapped 0
set missed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_\w+)$} [$master getName] -> base suffix]} continue
  if {![dict exists $twins $base]} {
    if {[$master isSequential] && ![string match ICG* $base]} {
      lappend missed [$inst getName]
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $base]_$suffix]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

if {[llength $missed]} {
  error "scan swap: [llength $missed] registers have no scan twin, first [lindex $missed 0]"
}
puts "scan swap: $swapped registers"

global_connect

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
