source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)

# Constraints are read with their messages captured, so that a name that
# matches nothing fails the stage after global placement.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $platform_dir/setRC.tcl
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS)
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# CHECKS AFTER GLOBAL PLACEMENT
set failures 0

# Constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    puts "ERROR: constraint matches nothing: $line"
    incr failures
  }
}

# Walk back from an endpoint through single-input buffers to the port that drives it.
proc driving_port {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Unconstrained endpoints
# The reset synchronizer's first stage is timed only by the set_max_delay on
# rst_n, which the timer does not count as a constraint, so the endpoints that
# rst_n reaches and that have no other start point are left out here.
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
report_checks -unconstrained -format end -group_path_count 1000 > $reports/unconstrained_paths.rpt
set unconstrained [open $reports/unconstrained.rpt]
set lines {}
foreach line [split [read $unconstrained] "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match "Warning: There *unconstrained endpoint*" $endpoint]} {
    continue
  }
  if {[driving_port [string map {"\\" ""} $endpoint]] eq "rst_n"} {
    puts "endpoint $endpoint is bounded by the set_max_delay on rst_n"
    continue
  }
  lappend lines $endpoint
}
close $unconstrained
if {[llength $lines] > 0} {
  puts "ERROR: unconstrained endpoints, see $reports/unconstrained.rpt"
  puts [join $lines "\n"]
  incr failures
}

# Macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ERROR: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: macro $name leaves the core"
    incr failures
  }
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "ERROR: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ERROR: macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}

# Supply pins
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  incr failures
}
# Cells are not on their rows yet, so the grid alone is checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt}]} {
    puts "ERROR: supply net $net is not connected"
    incr failures
  }
}

if {$failures > 0} {
  stage_error "$failures checks failed after global placement"
}
puts "CHECKS after global placement: constraints, macros and supply pins clean"

set global_base [file rootname $::env(OUTPUT)]_global
save_stage $global_base
save_netlist $global_base.v

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis is lifted for this repair, which leaves the nets of constant
# ports alone: scan_en reaches every flop and would stay one net. The
# constraints are read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
read_sdc $::env(SDC)

# The largest fanout in the buffer tree of scan_en
proc tree_fanout {net} {
  set largest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set largest [expr {max($largest, [tree_fanout $output])}]
      }
    }
  }
  return [expr {max($largest, $loads)}]
}

set scan_fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
puts "SCAN_EN largest fanout in its buffer tree: $scan_fanout"
if {$scan_fanout > 128} {
  stage_error "scan_en has no buffer tree, a net of it drives $scan_fanout pins"
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt
optimize_mirroring
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt
estimate_parasitics -placement

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt}]} {
    stage_error "supply net $net does not reach every cell, see $reports/grid_$net.rpt"
  }
}

# REPORTS
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
file delete $reports/timing.rpt
report_stage_timing place $reports/timing.rpt
set summary [open $reports/place.rpt w]
puts $summary "mode func, parasitics estimated from placement"
puts $summary [exec cat $reports/timing.rpt]
puts $summary "cell area [format %.1f $cell_area] um2, taps [format %.1f $tap_area] um2, macros [format %.1f $macro_area] um2"
puts $summary "core area [format %.1f $core_area] um2"
puts $summary "utilization cells and macros [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%,\
  with taps [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]%"
close $summary
puts [exec cat $reports/place.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_design_area

save_stage $::env(OUTPUT)
save_netlist $::env(OUTPUT).v
