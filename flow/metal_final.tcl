source [file join [file dirname [info script]] corners.tcl]

read_def $::env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/timing.rpt

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt}]} {
    stage_error "supply net $net does not reach every cell, see $reports/grid_$net.rpt"
  }
}
check_placement -verbose -report_file_name $reports/placement.rpt

# FINAL VIEWS
save_stage $::env(OUTPUT)
save_netlist $::env(OUTPUT).v
write_sdc $::env(OUTPUT).sdc

if {[extract_for_timing $::env(OUTPUT).spef] ne "extracted"} {
  stage_error "the changed layout could not be extracted"
}
report_stage_timing metal $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt

# NEW PATHS
# The worst path through each net that the change made, setup at SS and hold at FF
proc worst_through {name delay corner} {
  set ends [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
  if {[llength $ends] == 0} {
    stage_error "no timed path through $name"
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

set out [open $reports/new_paths.rpt w]
foreach name {row_cap_load row_cap_keep row_cap_hold_n row_cap_next row_cap row_cap_short row_request_slot_short} {
  puts $out [format "NEW PATH through %-24s setup SS %7.1f ps, hold FF %7.1f ps" $name \
    [worst_through $name max slow] [worst_through $name min fast]]
}
close $out
report_checks -through [get_nets {row_cap_next row_request_slot_short}] -path_delay max -corner slow \
  -format full_clock_expanded > $reports/new_setup.rpt
report_checks -through [get_nets {row_cap_next row_request_slot_short}] -path_delay min -corner fast \
  -format full_clock_expanded > $reports/new_hold.rpt
