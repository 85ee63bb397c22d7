read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set net [$block findNet VDD]

proc via_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RAIL PIECES
set rails [dict create]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      dict lappend rails [lindex [center $box] 1] [list [$box xMin] [$box xMax]]
    }
  }
}

# STRAPS
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]

proc strap_of {straps x} {
  set index 0
  foreach span $straps {
    if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
      return $index
    }
    incr index
  }
  return -1
}

proc rail_of {rails x y} {
  if {[dict exists $rails $y]} {
    foreach span [dict get $rails $y] {
      if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
        return [list rail $y {*}$span]
      }
    }
  }
  return ""
}

# STACK GRAPH
# A via stack joins one M9 strap to one M2 rail piece.
set links [dict create]
set stacks {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [via_layer $box] ne "M2"} {
      continue
    }
    lassign [center $box] x y
    set strap [list strap [strap_of $straps $x]]
    set rail [rail_of $rails $x $y]
    if {[lindex $strap 1] < 0 || $rail eq ""} {
      puts "ERROR: the via stack at $x $y joins no strap and rail of VDD"
      exit 1
    }
    dict lappend links $strap [list $rail $x $y]
    dict lappend links $rail [list $strap $x $y]
    lappend stacks [list $x $y]
  }
}

# FEEDS
# VDD keeps the stacks under every eighth M9 strap (43.2 um apart) and those of a
# spanning tree grown from the westmost strap. The tree keeps the grid one net,
# because the analysis stops on a rail piece between macros that is cut off.
set kept_pitch 8
set reached [dict create {strap 0} 1]
set queue {{strap 0}}
set kept [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue node]
  foreach link [dict get $links $node] {
    lassign $link other x y
    if {![dict exists $reached $other]} {
      dict set reached $other 1
      dict set kept [list $x $y] 1
      lappend queue $other
    }
  }
}
if {[dict size $reached] != [dict size $links]} {
  puts "ERROR: [expr {[dict size $links] - [dict size $reached]}] straps or rail pieces are not reached"
  exit 1
}
set removed_centers [dict create]
foreach stack $stacks {
  if {[strap_of $straps [lindex $stack 0]] % $kept_pitch != 0 && ![dict exists $kept $stack]} {
    dict set removed_centers $stack 1
  }
}

# STACKS
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![dict exists $removed_centers [center $box]]} {
      continue
    }
    # The stacks leave small patches between their cuts, which go with them.
    if {[$box isVia] ? [via_layer $box] ne "M1" : [[$box getTechLayer] getName] ni {M1 M2 M9}} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "FAULT [dict size $removed_centers] of [llength $stacks] VDD via stacks removed ($removed shapes)"

write_db $::env(OUTPUT_DB)
