set timing_corners {slow typical fast}
source [file join [file dirname [info script]] corners.tcl]

set latency_limit 350.0
set skew_limit 80.0

foreach name {INPUT_DB SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_error "$name is not given"
  }
}
foreach file [list $::env(INPUT_DB) $::env(SDC)] {
  if {![file readable $file]} {
    stage_error "cannot read $file"
  }
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is extracted. A placed one gets estimates, which the report
# names, since the targets are judged on the routed design.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(REPORT)].spef
  file mkdir [file dirname $spef]
  if {[extract_for_timing $spef] eq "extracted"} {
    set parasitics "extracted from the routed wires"
  } else {
    set parasitics "estimated from the global routes (the routed wires have shorts and were not extracted)"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement (no routed wires)"
}

# SINKS
# Every register clock pin, and every macro clock pin whether or not the timer
# counts the macro as a register
set sinks [all_registers -clock_pins -edge_triggered]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {clk} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} {
  stage_error "no register or macro clock pins found"
}

# LATENCY BY CORNER
# The late arrival of the rising edge is taken, derates included, so that the
# spread is not widened by the gap between early and late derates.
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "clock clk, latency from the port to [llength $sinks] register and macro clock pins, parasitics $parasitics"
puts $report [format "%-8s %8s %8s %8s %8s  %s" corner sinks min_ps max_ps spread_ps "latest pin"]
set failures {}
foreach corner $timing_corners {
  set earliest Inf
  set latest -Inf
  set latest_pin ""
  foreach pin $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      stage_error "no rising arrival of clk at [get_full_name $pin] in $corner: [string trim $text]"
    }
    if {$late < $earliest} {
      set earliest $late
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  set spread [expr {$latest - $earliest}]
  puts $report [format "%-8s %8d %8.1f %8.1f %8.1f  %s" $corner [llength $sinks] $earliest $latest $spread $latest_pin]
  if {$latest > $latency_limit} {
    lappend failures "insertion delay [format %.1f $latest] ps at $corner is over $latency_limit ps"
  }
  if {$spread > $skew_limit} {
    lappend failures "skew [format %.1f $spread] ps at $corner is over $skew_limit ps"
  }
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS insertion delay at most $latency_limit ps and skew at most $skew_limit ps at every corner"
}
close $report
puts [exec cat $::env(REPORT)]
if {[llength $failures] > 0} {
  exit 1
}
