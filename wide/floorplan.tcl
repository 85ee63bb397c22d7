source [file join [file dirname [info script]] .. flow setup.tcl]

read_verilog $::env(NETLIST)
link_design vffn

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA FROM THE NETLIST
# Plain flops are counted at the area of the scan twin that replaces them.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return $master_name
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne [$master getName]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      stage_error "no scan twin $twin_name for [$inst getName]"
    }
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set netlist_cell_area $cell_area
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
  set cell_area $::env(CELL_AREA)
}

# OUTLINE
# The outline, rows and pins are those of release 1.1. The start is what the netlist
# gives in them.
set rows 400
set sites 3213
set row_height 0.27
set site_width 0.054
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts "OUTLINE netlist cell area [format %.1f $netlist_cell_area] um2 ($flop_count flops at scan area)"
puts "OUTLINE cell area used [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "OUTLINE $rows rows x $sites sites: [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

# A margin of two rows keeps the outer rails inside the die, where the via
# stacks of the grid can reach them.
set core_margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
puts "OUTLINE die [format %.3f [expr {$die_right - $die_left}]] x [format %.3f [expr {$die_top - $die_bottom}]] um"
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
# Find each macro by its master and by the wrapper instance that holds it.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  stage_error "no macro inside $wrapper"
}

proc macro_size {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The macros' M4 pins sit on the M4 tracks (0.048 um pitch from the die
# origin) only if the macro's y is on that pitch, so y is snapped inwards.
# Their pins lie on one edge (west in R0, east in MY), with the supply pins
# 0.048 um further in. An M5 track that crosses the pins takes the router's
# V4 onto them, and the via's M4 landing then breaks spacing to the supply
# pins or shorts them. So x is moved west until an M5 track runs 0.008 um
# outside the pin edge and none crosses the pins.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set pin_track_gap [expr {round(0.008 * $dbu)}]

proc put_macro {wrapper x y orientation} {
  global core_bottom core_top dbu m5_origin m5_pitch pin_track_gap
  set inst [find_macro $wrapper]
  lassign [macro_size $wrapper] width height
  set pitch 0.048
  set y [expr {round($y / $pitch) * $pitch}]
  if {$y < $core_bottom - 0.0005} {
    set y [expr {$y + $pitch}]
  }
  if {$y + $height > $core_top + 0.0005} {
    set y [expr {$y - $pitch}]
  }

  if {$orientation in {R0 MX}} {
    set edge 0
    set track_shift [expr {-$pin_track_gap}]
  } else {
    set edge [expr {round($width * $dbu)}]
    set track_shift $pin_track_gap
  }
  set track [expr {round($x * $dbu) + $edge + $track_shift}]
  set track [expr {$m5_origin + (($track - $m5_origin) / $m5_pitch) * $m5_pitch}]
  set x [expr {($track - $edge - $track_shift) / double($dbu)}]

  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $x
}

# Back-to-back macros abut where the track rule allows it, and otherwise
# keep a slot wider than the metal spacing between their obstructions.
proc put_behind {wrapper east_x y orientation} {
  global m5_pitch dbu
  set width [lindex [macro_size $wrapper] 0]
  set x [put_macro $wrapper [expr {$east_x - $width}] $y $orientation]
  set slot [expr {$east_x - $x - $width}]
  if {$slot > 0.0005 && $slot < 0.06} {
    set x [put_macro $wrapper [expr {$x - $m5_pitch / double($dbu)}] $y $orientation]
  }
  return $x
}

set channel 12.0
set edge_margin 14.0

# Row buffers: flush with the north edge under the row pins, their pin edges facing one
# shared channel, up buffer in MY and down buffer in R0. The channel holds both buffers'
# write and read registers and the engines' read ends.
lassign [macro_size u_up_buf] buffer_width buffer_height
lassign [macro_size u_out_acc0] acc_width acc_height
lassign [macro_size u_act_gate] copy_width copy_height
set buffer_y [expr {$core_top - $buffer_height}]
set shared_channel 25.0

# Output accumulators: two pairs, each around its own channel, flush with the east edge
# beside the result pins and the edge margin above the south edge. Rows under them join the
# east column's rails to the rest of the grid, which the tall buffers cut off elsewhere.
set acc3_x [put_macro u_out_acc3 [expr {$core_right - $acc_width}] [expr {$core_bottom + $edge_margin}] R0]
set acc3_top [expr {[[[find_macro u_out_acc3] getBBox] yMax] / double($dbu)}]
set acc2_x [put_macro u_out_acc2 [expr {$acc3_x - $channel - $acc_width}] [expr {$core_bottom + $edge_margin}] MY]
put_macro u_out_acc1 $acc3_x $acc3_top R0
put_macro u_out_acc0 $acc2_x $acc3_top MY

# The down buffer backs onto the accumulators, and the up buffer faces it across the channel.
set down_x [put_behind u_dn_buf $acc2_x $buffer_y R0]
set up_x [put_macro u_up_buf [expr {$down_x - $shared_channel - $buffer_width}] $buffer_y MY]

# Activation copies: back to back flush with the south edge, the up copy's pins facing the
# rows under the up buffer. The gap to the up buffer's column keeps rows running from the
# lanes down into those rows, so that the rails west and east of the copies join.
set copy_gap 10.0
set copy_x [put_macro u_act_up [expr {$up_x - $copy_gap - $copy_width}] $core_bottom MY]
put_behind u_act_gate $copy_x $core_bottom R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "MACRO %-22s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_L
# Rows keep a halo from every macro, and the tap inserter places taps and
# end caps on what is left.
set halo 2.0
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $halo -halo_width_y $halo

# Channels between facing macros, as {x1 y1 x2 y2}
proc macro_box {wrapper} {
  set box [[find_macro $wrapper] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set channels {}
foreach {west east} {u_up_buf u_dn_buf u_out_acc2 u_out_acc3 u_out_acc0 u_out_acc1} {
  lassign [macro_box $west] -> y1 x1 y2
  lassign [macro_box $east] x2
  lappend channels [list $x1 $y1 $x2 $y2]
}

# Channel rows are rebuilt with a clearance to the macro edges in place of the
# 2 um halo. Cells or rails that run up to a macro break M1 spacing to its
# obstruction, and a cell against it can have its pins shut in. The clearance
# is wider than an M9 strap of the grid (1.2 um): a strap across the macro edge
# then ends before the rows, since the rail stacks under it would meet the
# macro grid's M8 to M9 vias there. Rows under 14 um beside a macro have been
# left without a tap before, so each channel gets its own tap column.
set channel_clearance 1.3
set site [[lindex [$block getRows] 0] getSite]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set row_orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {[$box yMin] / double($dbu)}]
    set row_top [expr {[$box yMax] / double($dbu)}]
    dict set row_orients [$box yMin] [$row getOrient]
    if {$row_y >= $y1 - 0.001 && $row_top <= $y2 + 0.001 &&
        [$box xMin] >= round($x1 * $dbu) - 1 && [$box xMax] <= round($x2 * $dbu) + 1} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" &&
        [$box xMin] >= round($x1 * $dbu) && [$box xMax] <= round($x2 * $dbu) &&
        [$box yMin] >= round($y1 * $dbu) && [$box yMax] <= round($y2 * $dbu)} {
      odb::dbInst_destroy $inst
    }
  }

  set row_x1 [expr {$x1 + $channel_clearance}]
  set row_x2 [expr {$x2 - $channel_clearance}]
  set site_x1 [expr {$core_left + ceil(($row_x1 - $core_left) / $site_width - 0.001) * $site_width}]
  set site_count [expr {int(floor(($row_x2 - $site_x1) / $site_width + 0.001))}]
  set centre [expr {$site_x1 + floor($site_count / 2) * $site_width}]
  set index 0
  foreach y_dbu [lsort -integer [dict keys $row_orients]] {
    set y [expr {$y_dbu / double($dbu)}]
    if {$y < $y1 - 0.001 || $y + $row_height > $y2 + 0.001} {
      continue
    }
    set orient [dict get $row_orients $y_dbu]
    set name CHANNEL_ROW_[expr {round($x1)}]_[expr {round($y1)}]_$index
    odb::dbRow_create $block $name $site [expr {round($site_x1 * $dbu)}] $y_dbu $orient \
      HORIZONTAL $site_count [$site getWidth]
    place_inst -name TAP_CHANNEL_[expr {round($x1)}]_[expr {round($y1)}]_$index -cell $tap_master \
      -location [list $centre $y] -orientation $orient -status LOCKED
    incr index
  }
}

# TAP DISTANCE CHECK
set tap_limit 30.0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= $x1 && $x <= $x2} {
        lappend taps $x
      }
    }
  }
  set taps [lsort -real $taps]
  if {[llength $taps] == 0} {
    set reach Inf
  } else {
    set reach [expr {max([lindex $taps 0] - $x1, $x2 - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
      set reach [expr {max($reach, ($right - $left) / 2.0)}]
    }
  }
  if {$reach > $tap_limit} {
    puts "ERROR: row [$row getName] from [format %.3f $x1] to [format %.3f $x2] um has a point $reach um from a tap"
    incr untapped
  }
}
if {$untapped > 0} {
  stage_error "$untapped row segments beyond $tap_limit um of a tap"
}
puts "TAPS [llength [$block getRows]] row segments, each within $tap_limit um of a tap"

# MACRO OUTLINES
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Soft blockages keep the global placer out of the channel mouths, where the
# channel's wires leave.
set mouth 3.0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  if {$y2 > $core_top - 0.1} {
    set mouth_y $y1
  } else {
    set mouth_y $y2
  }
  create_blockage -soft -region [list $x1 [expr {$mouth_y - $mouth}] $x2 [expr {$mouth_y + $mouth}]]
}

# TAP DISTANCE CHECK
set tap_limit 30.0
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= $x1 && $x <= $x2} {
        lappend taps $x
      }
    }
  }
  set taps [lsort -real $taps]
  if {[llength $taps] == 0} {
    set reach Inf
  } else {
    set reach [expr {max([lindex $taps 0] - $x1, $x2 - [lindex $taps end])}]
    foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
      set reach [expr {max($reach, ($right - $left) / 2.0)}]
    }
  }
  if {$reach > $tap_limit} {
    puts "ERROR: row [$row getName] from [format %.3f $x1] to [format %.3f $x2] um has a point $reach um from a tap"
    incr untapped
  }
}
if {$untapped > 0} {
  stage_error "$untapped row segments beyond $tap_limit um of a tap"
}
puts "TAPS [llength [$block getRows]] row segments, each within $tap_limit um of a tap"

# MACRO OUTLINES
# Soft blockages keep the global placer out of the channel mouths, where the
# channel's wires leave.
set mouth 3.0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  if {$y2 > $core_top - 0.1} {
    set mouth_y $y1
  } else {
    set mouth_y $y2
  }
  create_blockage -soft -region [list $x1 [expr {$mouth_y - $mouth}] $x2 [expr {$mouth_y + $mouth}]]
}

# PINS
# Every pin goes where the start of release 1.0 has it, on the same layer.
set start [open $::env(PIN_START)]
set start_text [read $start]
close $start
set pin_count 0
foreach {-> name layer x y} [regexp -all -inline \
    {\n\s*- (\S+) \+ NET [^;]*?\+ USE SIGNAL[^;]*?\+ LAYER (M\d) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $start_text] {
  if {[$block findBTerm $name] eq "NULL"} {
    stage_error "no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
  incr pin_count
}
puts "PINS $pin_count pins placed as in $::env(PIN_START)"

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "ERROR: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  stage_error "$unplaced ports without a pin"
}

save_stage $::env(OUTPUT)
