set platform_dir $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set work $::env(WORK)
file mkdir $work
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "PIN ACCESS FAIL: $message"
  exit 1
}

# LIBRARIES
# The cell library is read for its row site alone.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach file [list $views/vffn.lef $views/vffn_ss.lib] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_lef $views/vffn.lef
read_liberty $views/vffn_ss.lib
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster vffn]
if {$master eq "NULL"} {
  fail "vffn.lef holds no block named vffn"
}

# WRAPPER NETLIST
# One port for each signal pin of the block, under the pin's name.
set widths {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pin [$mterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    if {![dict exists $widths $bus] || $bit > [dict get $widths $bus]} {
      dict set widths $bus $bit
    }
  } else {
    dict set widths $pin ""
  }
}
set declarations {}
set connections {}
dict for {name top} $widths {
  set first [expr {$top eq "" ? $name : "$name\[0\]"}]
  set direction [string tolower [[$master findMTerm $first] getIoType]]
  set range [expr {$top eq "" ? "" : "\[$top:0\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set channel [open $work/wrapper.v w]
puts $channel "module vffn_wrapper ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  vffn u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $work/wrapper.v
link_design vffn_wrapper
set block [ord::get_db_block]

# FLOORPLAN
# The block sits 5.76 um inside the wrapper's edge on every side, room for a
# port and a short straight wire to each pin. The margin is a whole number of
# the pitches of M3 to M7 (0.576 um) and of M8 to Pad (0.08 um), so the pins
# and straps stay on the tracks that they had in the block's own layout.
set margin 5.76
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

place_inst -name u_block -location [list $margin $margin] -orientation R0 -status FIRM
set instance [$block findInst u_block]
set offset [expr {round($margin * $dbu)}]

# PORTS
# Each port lies on the wrapper's edge on the side of its pin, level with it,
# on the same layer and of the same size.
set die [$block getDieArea]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    fail "pin [$mterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x1 [expr {[$box xMin] + $offset}]
  set y1 [expr {[$box yMin] + $offset}]
  set x2 [expr {[$box xMax] + $offset}]
  set y2 [expr {[$box yMax] + $offset}]
  if {[$box xMax] == [$master getWidth]} {
    set x [$die xMax]
    set y [expr {($y1 + $y2) / 2}]
  } elseif {[$box xMin] == 0} {
    set x [$die xMin]
    set y [expr {($y1 + $y2) / 2}]
  } elseif {[$box yMax] == [$master getHeight]} {
    set x [expr {($x1 + $x2) / 2}]
    set y [$die yMax]
  } elseif {[$box yMin] == 0} {
    set x [expr {($x1 + $x2) / 2}]
    set y [$die yMin]
  } else {
    fail "pin [$mterm getName] lies on no edge of the block"
  }
  place_pin -pin_name [$mterm getName] -layer $layer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]] \
    -force_to_die_boundary
}

# SUPPLY
# The wrapper's grid runs on Pad, the one layer over the block's M9 straps,
# and meets every strap that it crosses with a V9 array. The stripes stay
# under 1.8 um wide, since from that run length M9's spacing table asks 1.0 um
# between a wide strap and a wide obstruction, where the cut-outs leave 0.04.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name wrapper -pins Pad
add_pdn_stripe -grid wrapper -layer Pad -width 1.6 -pitch 10.8 -offset 2.0
define_pdn_grid -name block -macro -cells vffn
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# ROUTING
set_routing_layers -signal M2-M7
global_route -verbose
file delete $work/drc.rpt
detailed_route -output_drc $work/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $work/wrapper.def

# ROUTER VIOLATIONS
set violations 0
if {[file exists $work/drc.rpt]} {
  set channel [open $work/drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $channel
}
set failures {}
if {$violations > 0} {
  lappend failures "router violations after detailed route, $violations in $work/drc.rpt"
}

# SHAPES
# Via boxes are kept by via name, and shapes as {layer x1 y1 x2 y2}.
set via_boxes {}
proc via_shapes {via x y} {
  global via_boxes
  set name [$via getName]
  if {![dict exists $via_boxes $name]} {
    dict set via_boxes $name [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  return [lmap box [dict get $via_boxes $name] {
    lassign $box layer x1 y1 x2 y2
    list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }]
}

proc touching {shapes others} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_layer ox1 oy1 ox2 oy2
      if {$layer eq $other_layer && $x1 <= $ox2 && $x2 >= $ox1 && $y1 <= $oy2 && $y2 >= $oy1} {
        return 1
      }
    }
  }
  return 0
}

# The block's obstruction, placed with the block
set obstruction {}
foreach box [$master getObstructions] {
  dict lappend obstruction [[$box getTechLayer] getName] [list [expr {[$box xMin] + $offset}] \
    [expr {[$box yMin] + $offset}] [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
}
set inside {}
proc check_obstruction {net shapes} {
  global obstruction inside
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $obstruction $layer]} {
      continue
    }
    foreach box [dict get $obstruction $layer] {
      lassign $box ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
        lappend inside "$net on $layer at ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}])"
        break
      }
    }
  }
}

# SIGNAL NETS
# Each wire and via is a node, and nodes that touch on a layer are joined.
# The port and the block pin must end up in one group.
set item [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set routed 0
set opens {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set port [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set iterm [$instance findITerm [$bterm getName]]
  set pin [lmap box [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]] {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
      [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]
  }]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend opens "$name is not routed"
    continue
  }
  set nodes [list $port $pin]
  odb::dbWireShapeItr_begin $item $wire
  while {[odb::dbWireShapeItr_next $item $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend nodes [via_shapes $via {*}[$shape getViaXY]]
    } else {
      lappend nodes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  check_obstruction $name [concat {*}[lrange $nodes 2 end]]

  set group [lrepeat [llength $nodes] 0]
  lset group 0 1
  set grown 1
  while {$grown} {
    set grown 0
    for {set i 0} {$i < [llength $nodes]} {incr i} {
      if {[lindex $group $i]} {
        continue
      }
      for {set j 0} {$j < [llength $nodes]} {incr j} {
        if {[lindex $group $j] && [touching [lindex $nodes $i] [lindex $nodes $j]]} {
          lset group $i 1
          set grown 1
          break
        }
      }
    }
  }
  if {[lindex $group 1]} {
    incr routed
  } else {
    lappend opens "$name does not join its port to the block pin"
  }
}
if {[llength $opens]} {
  lappend failures "open signal nets, [llength $opens] of $signal_pins ([join [lrange $opens 0 2] {, }])"
}

# SUPPLY NETS
# Every strap must carry at least one V9 array of its own net.
set arrays 0
set straps 0
set unjoined {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![check_power_grid -net $net_name -error_file $work/$net_name.rpt]} {
    lappend failures "supply grid of $net_name not connected, see $work/$net_name.rpt"
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set shapes [via_shapes $via {*}[$box getViaXY]]
        if {"V9" in [lmap shape $shapes {lindex $shape 0}]} {
          lappend centres [$box getViaXY]
        }
      } else {
        set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      check_obstruction $net_name $shapes
    }
  }
  set mterm [$master findMTerm $net_name]
  foreach strap [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
    set x1 [expr {[$strap xMin] + $offset}]
    set y1 [expr {[$strap yMin] + $offset}]
    set x2 [expr {[$strap xMax] + $offset}]
    set y2 [expr {[$strap yMax] + $offset}]
    set count 0
    foreach centre $centres {
      lassign $centre x y
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        incr count
      }
    }
    incr straps
    if {$count == 0} {
      lappend unjoined "$net_name at x = [expr {$x1 / 1000.0}]"
    }
    incr arrays $count
  }
}
if {[llength $unjoined]} {
  lappend failures "straps without a V9 array, [llength $unjoined] ([join [lrange $unjoined 0 2] {, }])"
}
if {[llength $inside]} {
  lappend failures "wire or via shapes inside the block's obstruction, [llength $inside] ([join [lrange $inside 0 2] {, }])"
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "PIN ACCESS FAIL: $failure"
  }
  exit 1
}
puts "PIN ACCESS PASS: $routed of $signal_pins signal nets join port and pin, $violations router violations,\
 no wire or via in the obstruction, $straps straps joined by $arrays V9 arrays"
