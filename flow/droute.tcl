source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
bar_cells

set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/drc.rpt

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The router writes its report only when violations are left.
set violations 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $drc
}
set out [open $reports/drc_count.rpt w]
puts $out "DRC $violations violations after detailed route"
close $out
puts "DRC $violations violations after detailed route"

# The database is written ahead of extraction, which drops the router's patches.
save_stage $::env(OUTPUT)

# TIMING ON EXTRACTED WIRES
extract_for_timing $::env(OUTPUT).spef
report_stage_timing detailed_route $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup_droute.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold_droute.rpt
