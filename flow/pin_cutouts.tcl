set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set dbu [$block getDefUnits]

# Rectangles that cover the area less the keep-outs, one slab of x at a time.
# A rectangle grows to the east while the next slab leaves the same span free.
proc free_rectangles {area keepouts} {
  lassign $area left bottom right top
  set xs [list $left $right]
  foreach box $keepouts {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set rectangles {}
  set open {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set covered {}
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $xa && $x2 >= $xb} {
        lappend covered [list $y1 $y2]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    set still_open {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set still_open $span [dict get $open $span]
      } else {
        dict set still_open $span $xa
      }
    }
    dict for {span start} $open {
      if {![dict exists $still_open $span]} {
        lappend rectangles [list $start [lindex $span 0] $xa [lindex $span 1]]
      }
    }
    set open $still_open
  }
  dict for {span start} $open {
    lappend rectangles [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rectangles
}

proc microns {value} {
  global dbu
  set text [format %.3f [expr {$value / double($dbu)}]]
  regsub {\.?0+$} $text {} text
  return $text
}

# KEEP-OUTS
# Each pin shape grows by the spacing that its layer's table asks beside a
# shape as wide as the die, at no parallel run. The technology LEF sets
# USEMINSPACING OBS OFF, so a router measures the obstruction at its drawn
# width: that is 0.072 um on M4 to M7, where the minimum spacing (0.024 and
# 0.032 um) left a spacing violation beside every pin of the pin access check,
# and 0.04 um on M9. A signal pin's cut-out runs on to the die edge that it lies
# on, so the chip can route into it on the pin's layer. A strap's runs to both
# die edges along its length, so the chip may also continue it on M9 across
# the north and south edges.
set keepouts {}
set spacings {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing [expr {$die_right - $die_left}] 0]
      dict set spacings [$layer getName] $spacing
      set x1 [expr {max($die_left, [$box xMin] - $spacing)}]
      set y1 [expr {max($die_bottom, [$box yMin] - $spacing)}]
      set x2 [expr {min($die_right, [$box xMax] + $spacing)}]
      set y2 [expr {min($die_top, [$box yMax] + $spacing)}]
      if {$supply} {
        if {[$box getDY] > [$box getDX]} {
          set y1 $die_bottom
          set y2 $die_top
        } else {
          set x1 $die_left
          set x2 $die_right
        }
      } else {
        set edges 0
        if {[$box xMin] <= $die_left} {
          set x1 $die_left
          incr edges
        }
        if {[$box xMax] >= $die_right} {
          set x2 $die_right
          incr edges
        }
        if {[$box yMin] <= $die_bottom} {
          set y1 $die_bottom
          incr edges
        }
        if {[$box yMax] >= $die_top} {
          set y2 $die_top
          incr edges
        }
        if {$edges == 0} {
          stage_error "pin [$bterm getName] does not reach the die edge"
        }
      }
      dict lappend keepouts [$layer getName] [list $x1 $y1 $x2 $y2]
    }
  }
}

# OBSTRUCTION
# The writer obstructs every layer in use over the whole die, pins included.
# Its section is replaced layer by layer: the implant layers, M1 to M3 and M8
# keep the whole die, and M4 to M7 and M9 the die less the cut-outs. A layer
# with cut-outs must come from the writer obstructed over the whole die, or the
# cut-outs would open more than it closed.
set channel [open $abstract]
set text [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text section body]} {
  stage_error "$abstract has no obstruction section"
}
set whole_die [list $die_left $die_bottom $die_right $die_top]
set layer ""
set written {}
foreach line [split [string range $text {*}$body] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set written $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend written $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  } elseif {[string trim $line] ne ""} {
    stage_error "unexpected line in the obstruction of $abstract: $line"
  }
}

set obstruction "\n  OBS\n"
dict for {layer rectangles} $written {
  if {[dict exists $keepouts $layer]} {
    if {$rectangles ne [list $whole_die]} {
      stage_error "the writer did not obstruct $layer over the whole die"
    }
    set rectangles [free_rectangles $whole_die [dict get $keepouts $layer]]
  }
  append obstruction "    LAYER $layer ;\n"
  foreach rectangle $rectangles {
    append obstruction "     RECT  [join [lmap value $rectangle {microns $value}] { }] ;\n"
  }
}
append obstruction "  END\n"
foreach layer [dict keys $keepouts] {
  if {![dict exists $written $layer]} {
    stage_error "the writer left $layer, which holds pins, out of the obstruction"
  }
}

set channel [open $abstract w]
puts -nonewline $channel [string replace $text {*}$section $obstruction]
close $channel

dict for {layer spacing} $spacings {
  puts [format "VIEW cut-outs on %s: %d pin shapes held back %.3f um" $layer \
    [llength [dict get $keepouts $layer]] [expr {$spacing / double($dbu)}]]
}
