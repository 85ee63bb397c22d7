source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/timing.rpt

# FILL
# Plain fillers of every Vt, so that each gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# Every site of every row must hold a cell, tap or filler.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set gap [expr {($row_area - $placed_area) / ($dbu * $dbu)}]
puts [format "FILL rows %.1f um2, cells, taps and fillers %.1f um2" \
  [expr {$row_area / ($dbu * $dbu)}] [expr {$placed_area / ($dbu * $dbu)}]]
if {abs($gap) > 0.001} {
  stage_error [format "%.3f um2 of the rows is left unfilled" $gap]
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt}]} {
    stage_error "supply net $net does not reach every cell, see $reports/grid_$net.rpt"
  }
}

# FINAL VIEWS
# Database, DEF and netlist go out before extraction, which drops the router's
# patches.
save_stage $::env(OUTPUT)
save_netlist $::env(OUTPUT).v
write_sdc $::env(OUTPUT).sdc

extract_for_timing $::env(OUTPUT).spef
report_stage_timing final $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
