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

# OUTLINE
# The die-area limit fixes the rows: 352 rows at 1.6:1 give a die of 14,720 um2, and the
# next step of eight rows (360) is over the limit. The starting utilization follows from
# the netlist in that core.
set rows 352
set aspect 1.6
set row_height 0.27
set site_width 0.054
set sites [expr {round($aspect * $rows * $row_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$core_width * $core_height}]

puts "OUTLINE netlist cell area [format %.1f $netlist_cell_area] um2 ($flop_count flops at scan area)"
puts "OUTLINE cell area used [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts "OUTLINE $rows rows x $sites sites: core [format %.3f $core_width] x [format %.3f $core_height] um,\
  [format %.1f $core_area] um2"
puts "OUTLINE starting utilization ([format %.1f $cell_area] + [format %.1f $macro_area]) / [format %.1f $core_area]\
  = [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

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

# Row buffers: flush with the north edge, each pair around its channel,
# placed from the east edge westwards.
lassign [macro_size u_up_buf0] buffer_width buffer_height
lassign [macro_size u_out_acc0] acc_width acc_height
lassign [macro_size u_act_gate] copy_width copy_height
if {$core_top - $core_bottom < $buffer_height + $acc_height + $edge_margin ||
    $core_right - $core_left < 4 * $buffer_width + 2 * $channel + 2 * $copy_width + $edge_margin} {
  stage_error "a core of [format %.1f $core_width] x [format %.1f $core_height] um cannot hold the macro\
    arrangement, which needs [expr {$buffer_height + $acc_height + $edge_margin}] um of height"
}
set buffer_y [expr {$core_top - $buffer_height}]
set down1_x [put_macro u_dn_buf1 [expr {$core_right - $buffer_width}] $buffer_y R0]
set down0_x [put_macro u_dn_buf0 [expr {$down1_x - $channel - $buffer_width}] $buffer_y MY]
set up1_x [put_behind u_up_buf1 $down0_x $buffer_y R0]
set up0_x [put_macro u_up_buf0 [expr {$up1_x - $channel - $buffer_width}] $buffer_y MY]

# Output accumulators: flush with the south edge, the edge margin from the east edge.
set acc3_x [put_macro u_out_acc3 [expr {$core_right - $edge_margin - $acc_width}] $core_bottom R0]
set acc2_x [put_macro u_out_acc2 [expr {$acc3_x - $channel - $acc_width}] $core_bottom MY]
set acc1_x [put_behind u_out_acc1 $acc2_x $core_bottom R0]
set acc0_x [put_macro u_out_acc0 [expr {$acc1_x - $channel - $acc_width}] $core_bottom MY]

# Activation copies: back to back at the south centre, moved west until rows
# between the up copy and the accumulators are wide enough for taps.
set copy_split [expr {min(($core_left + $core_right) / 2.0, $acc0_x - $edge_margin - $copy_width)}]
set copy_split [put_macro u_act_up $copy_split $core_bottom MY]
put_behind u_act_gate $copy_split $core_bottom R0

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
# Rows keep 1.3 um from every macro, the clearance of the channel rows, in place
# of the 2 um halo of release 1.1: the placer sees only row area, and at 70% the
# rows are worth more than the wider gap. The tap inserter places taps and end
# caps on what is left.
set halo 1.3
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
foreach {west east} {u_up_buf0 u_up_buf1 u_dn_buf0 u_dn_buf1 u_out_acc0 u_out_acc1 u_out_acc2 u_out_acc3} {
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
    set name CHANNEL_ROW_[expr {round($x1)}]_$index
    odb::dbRow_create $block $name $site [expr {round($site_x1 * $dbu)}] $y_dbu $orient \
      HORIZONTAL $site_count [$site getWidth]
    place_inst -name TAP_CHANNEL_[expr {round($x1)}]_$index -cell $tap_master \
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

# PINS
proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_error "no port $name"
  }
  return $name
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits [port "$name\[$i\]"]
  }
  return $bits
}

# Spread pins evenly over a span of the north or south edge, on alternate layers.
proc place_row_of_pins {pins edge x1 x2 layers} {
  set step [expr {($x2 - $x1) / [llength $pins]}]
  set i 0
  foreach pin $pins {
    set x [expr {$x1 + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $edge] -force_to_die_boundary
    incr i
  }
}

# Weight pins: column c of the gate lanes holds lanes 2c and 2c+1, under
# wgt_tdata[16c+15:16c].
set lane_area_width [expr {$up0_x - $core_left}]
set column_width [expr {$lane_area_width / 16.0}]
for {set column 0} {$column < 16} {incr column} {
  set bits {}
  for {set bit [expr {16 * $column}]} {$bit < 16 * ($column + 1)} {incr bit} {
    lappend bits [port "wgt_tdata\[$bit\]"]
  }
  place_row_of_pins $bits $die_top [expr {$core_left + $column * $column_width}] \
    [expr {$core_left + ($column + 1) * $column_width}] {M5 M7}
}

# Request and stream control pins over the up buffer, row data over the buffer
# pair that takes it (bits 63:0 up rows, 127:64 down rows).
set controls [list [port wgt_tvalid] [port wgt_tlast] [port wgt_tready] \
  {*}[bus req_index 12] [port req_valid] [port req_ready] \
  [port row_tvalid] [port row_tlast] [port row_tready]]
set row_start [expr {$up0_x + 0.5 * [llength $controls]}]
place_row_of_pins $controls $die_top $up0_x $row_start {M5 M7}
set row_bits [bus row_tdata 128]
place_row_of_pins [lrange $row_bits 0 63] $die_top [expr {$row_start + 0.5}] $down0_x {M5 M7}
place_row_of_pins [lrange $row_bits 64 127] $die_top [expr {$down0_x + 0.5}] \
  [expr {$core_right - 3.0}] {M5 M7}

# East pins: activations on the upper half, results on the lower. M4 is taken
# by macros flush with the east edge, so pins beside one go on M6 only.
proc place_column_of_pins {pins y1 y2 blocked_spans} {
  set edge [[[ord::get_db_block] getDieArea] xMax]
  set edge [expr {$edge / double([[ord::get_db_block] getDefUnits])}]
  set step [expr {($y2 - $y1) / [llength $pins]}]
  set i 0
  foreach pin $pins {
    set y [expr {$y1 + ($i + 0.5) * $step}]
    set layer [lindex {M4 M6} [expr {$i % 2}]]
    foreach span $blocked_spans {
      if {$y >= [lindex $span 0] - 0.5 && $y <= [lindex $span 1] + 0.5} {
        set layer M6
      }
    }
    place_pin -pin_name $pin -layer $layer -location [list $edge $y] -force_to_die_boundary
    incr i
  }
}

set east_macro_spans {}
foreach box $macro_boxes {
  if {[lindex $box 2] >= $core_right - 0.001} {
    lappend east_macro_spans [list [lindex $box 1] [lindex $box 3]]
  }
}
set act_pins [list {*}[bus act_tdata 64] [port act_tuser] [port act_tvalid] [port act_tlast] [port act_tready]]
place_column_of_pins $act_pins [expr {($core_bottom + $core_top) / 2.0}] [expr {$core_top - 3.0}] $east_macro_spans
set res_pins [list {*}[bus res_tdata 64] [port res_tuser] [port res_tvalid] [port res_tlast] [port res_tready]]
place_column_of_pins $res_pins [expr {$core_bottom + 3.0}] [expr {($core_bottom + $core_top) / 2.0}] $east_macro_spans

# Clock, reset and test pins at the west end of the south edge, clock first.
set test_pins [list [port clk] [port rst_n] [port test_mode] [port scan_en]]
for {set i 0} {$i < 16} {incr i} {
  lappend test_pins [port "scan_in\[$i\]"] [port "scan_out\[$i\]"]
}
place_row_of_pins $test_pins $die_bottom [expr {$core_left + 1.0}] [expr {$core_left + 1.0 + 0.5 * [llength $test_pins]}] {M5 M7}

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
