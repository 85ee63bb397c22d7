source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
bar_cells
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/timing.rpt $reports/drc.rpt

# The routed stage's own extraction is read, since extracting here would drop
# the router's patches from the database that this stage writes.
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  puts "WARNING: no extraction of the routed stage, timing is estimated from the global routes"
  estimate_parasitics -global_routing
}
report_stage_timing eco_start $reports/timing.rpt
set setup_wns [worst_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]

# A build may ask for hold slack of ECO_HOLD_MARGIN ps, which the stage then repairs to.
set hold_margin 5
set hold_target 0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set hold_target $hold_margin
}
if {$setup_wns >= 0 && $hold_wns >= $hold_target} {
  puts "ECO setup and hold met on the routed design, nothing to change"
  report_stage_timing eco $reports/timing.rpt
  save_stage $::env(OUTPUT)
  exit 0
}

# EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement

# Nets of new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# INCREMENTAL DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
puts "DRC $violations violations after the ECO route"
set out [open $reports/drc_count.rpt w]
puts $out "DRC $violations violations after the ECO route"
close $out

save_stage $::env(OUTPUT)

extract_for_timing $::env(OUTPUT).spef
report_stage_timing eco $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
