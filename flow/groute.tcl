source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
bar_cells

set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/timing.rpt $reports/overflow.rpt

# Total overflow from the congestion table of a route's messages, which are
# echoed and kept in the report
proc route_overflow {messages report} {
  puts $messages
  set table ""
  set overflow ""
  set in_table 0
  foreach line [split $messages "\n"] {
    if {[regexp {Final congestion report} $line]} {
      set in_table 1
    }
    if {$in_table} {
      append table "$line\n"
      if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
        break
      }
    }
  }
  if {$overflow eq ""} {
    stage_error "no total overflow in the global route's congestion report"
  }
  set out [open $report a]
  puts -nonewline $out $table
  puts $out "OVERFLOW $overflow tracks over the derated capacity"
  close $out
  return $overflow
}

# GLOBAL ROUTE
# The route is kept with overflow, which is reported, and the stage then stops
# before any detailed route. A scratch run may raise the limit to go on.
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] && $::env(OVERFLOW_LIMIT) ne "" ? $::env(OVERFLOW_LIMIT) : 0}]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
# A build may set other adjustments on single layers, as pairs of layer and share.
if {[info exists ::env(GROUTE_ADJUSTMENTS)]} {
  foreach {layer share} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}
sta::redirect_string_begin
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
set overflow [route_overflow [sta::redirect_string_end] $reports/overflow.rpt]
if {$overflow > $overflow_limit} {
  save_stage [file rootname $::env(OUTPUT)]_overflow
  stage_error "global route leaves an overflow of $overflow tracks (limit $overflow_limit), see $reports/congestion.rpt"
}

estimate_parasitics -global_routing
report_stage_timing global_route $reports/timing.rpt

# REPAIR ON GLOBAL ROUTES
# Setup is repaired only when it is short of the margin, because the repair
# also resizes cells for area on paths that meet, which gave up about 30 ps of
# the slack left by the tree stage.
set setup_margin 5
global_route -start_incremental
repair_design
if {[worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_hold 5
detailed_placement
sta::redirect_string_begin
global_route -end_incremental -verbose -congestion_report_file $reports/congestion_repair.rpt
set messages [sta::redirect_string_end]
if {[regexp {Final congestion report} $messages]} {
  set overflow [route_overflow $messages $reports/overflow.rpt]
  if {$overflow > $overflow_limit} {
    stage_error "the route after repair leaves an overflow of $overflow tracks (limit $overflow_limit)"
  }
} else {
  puts $messages
}
estimate_parasitics -global_routing
report_stage_timing global_route_repair $reports/timing.rpt

# ANTENNAS
# The platform's technology LEF holds no antenna rules and its library no
# diode, so any violation found here stops the stage.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "ANTENNA $antennas violations on global routes"
if {$antennas > 0} {
  stage_error "$antennas antenna violations and no diode cell, see $reports/antenna.rpt"
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_groute.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold_groute.rpt
save_stage $::env(OUTPUT)
write_guides $::env(OUTPUT).guide
