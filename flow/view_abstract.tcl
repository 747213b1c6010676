source flow/open.tcl

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return "      RECT [join [lmap value $box {microns $value}]] ;"
}

proc inside {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other u0 v0 u1 v1
    if {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1} {
      return 1
    }
  }
  return 0
}

# the die less the keep-outs, as rectangles: slabs between the keep-outs' edges, joined where they match
proc open_die {die holes} {
  lassign $die x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set bottom $y0
    set spans {}
    foreach hole [lsort -integer -index 1 $holes] {
      lassign $hole u0 v0 u1 v1
      if {$u0 > $left || $u1 < $right} continue
      if {$v0 > $bottom} {
        lappend spans [list $bottom $v0]
      }
      set bottom [expr {max($bottom, $v1)}]
    }
    if {$bottom < $y1} {
      lappend spans [list $bottom $y1]
    }
    lappend slabs [list $left $right $spans]
  }
  set rects {}
  set open {}
  foreach slab $slabs {
    lassign $slab left right spans
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $left
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

# The router writes the pins, the supply pins on the grid's top straps and the outline, but its
# obstructions either trace every shape or block each layer whole, the monitor's keep-out included.
set lef $::env(VIEW_LEF)
set draft $lef.draft
write_abstract_lef -bloat_occupied_layers $draft

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# keep-outs of the floorplan, by layer
set holes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the supply grid above the signal layers, less what lies inside its own straps or the supply pins
set grid {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          dict lappend grid [$layer getName] via [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        dict lappend grid [[$sbox getTechLayer] getName] wire [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Signal layers are blocked over the die but for the keep-outs, which the SoC fills with its monitor.
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set boxes {}
  if {[$layer getRoutingLevel] <= $top_level} {
    set boxes [open_die $die_box [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]]
  } elseif {[dict exists $grid $name]} {
    set wires {}
    set vias {}
    foreach {kind box} [dict get $grid $name] {
      if {$kind eq "wire"} {
        lappend wires $box
      } else {
        lappend vias $box
      }
    }
    set covered [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    foreach box [lsort -unique [concat $wires $vias]] {
      if {![inside $box [concat $covered [lsearch -all -inline -not -exact $wires $box]]]} {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes]} {
    lappend obstructions "    LAYER $name ;"
    foreach box $boxes {
      lappend obstructions [rect $box]
    }
  }
}

# the router's abstract up to its obstructions, then these
set source [open $draft]
set lines [split [read $source] \n]
close $source
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact $lines "END $::env(DESIGN_NAME)"]
if {$start < 0 || $end < $start} {
  error "view_abstract: no obstructions in the router's abstract $draft"
}
# orientations the SoC may give the block, besides R0
set class [lsearch -exact $lines "  CLASS BLOCK ;"]
if {$class < 0 || [llength [lsearch -all -regexp $lines {^\s*SYMMETRY\s}]]} {
  error "view_abstract: the router's abstract $draft has no block class, or a symmetry of its own"
}
set lines [linsert $lines [expr {$class + 1}] "  SYMMETRY $::env(ABSTRACT_SYMMETRY) ;"]
incr start
incr end

set target [open $lef w]
puts $target [join [concat [lrange $lines 0 $start] $obstructions [list "  END"] [lrange $lines $end end]] \n]
close $target
file delete $draft
