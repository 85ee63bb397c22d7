source [file join [file dirname [info script]] setup.tcl]

set slvt_limit_pct 35.0
set gated_floor_pct 90.0

foreach name {INPUT_DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_error "$name is not given"
  }
}
if {![file readable $::env(INPUT_DB)]} {
  stage_error "cannot read $::env(INPUT_DB)"
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREAS AND VT MIX
# Cells are the logic, flops, clock cells and repair buffers, without taps and
# fillers, which have no function.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set fill_area 0.0
set cells 0
set slvt_cells 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      lappend flops $inst
    }
  }
}
if {$cells == 0 || [llength $flops] == 0} {
  stage_error "the database holds no cells or no flops"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# CLOCK GATING
# A flop is gated when its clock pin traces back, through clock buffers and
# inverters, to an ICG output rather than to the clk port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $master
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

set gated 0
set sources [dict create]
foreach flop $flops {
  set source [clock_source [$flop findITerm CLK]]
  dict incr sources $source
  if {$source eq "gate"} {
    incr gated
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set gated_pct [expr {100.0 * $gated / [llength $flops]}]

set out [open $::env(REPORT) w]
puts $out [format "core area %.1f um2, cells %.1f um2, macros %.1f um2, taps %.1f um2, fill %.1f um2" \
  $core_area $cell_area $macro_area $tap_area $fill_area]
puts $out [format "utilization (cells and macros over the core) %.2f%%, with taps %.2f%%" $utilization $with_taps]
puts $out [format "SLVT cells %d of %d, %.2f%% (limit %.0f%%)" $slvt_cells $cells $slvt_pct $slvt_limit_pct]
puts $out [format "flops behind a clock gate %d of %d, %.2f%% (floor %.0f%%)" $gated [llength $flops] $gated_pct $gated_floor_pct]
puts $out "flop clock sources: $sources"
set failures 0
if {$slvt_pct > $slvt_limit_pct} {
  puts $out "FAIL SLVT share over $slvt_limit_pct%"
  incr failures
}
if {$gated_pct < $gated_floor_pct} {
  puts $out "FAIL clock-gated share under $gated_floor_pct%"
  incr failures
}
if {$failures == 0} {
  puts $out "PASS SLVT share and clock-gated share"
}
close $out
puts [exec cat $::env(REPORT)]
if {$failures > 0} {
  exit 1
}
