set idle_limit_pct 15.0
set partial_limit_pct 80.0
set annotation_floor_pct 95.0
set sparse_floor_pct [expr {100.0 / 3}]
set runs {workload density10 idle}

proc report_error {message} {
  puts "ERROR: $message"
  exit 1
}

# RESULTS
foreach name {RESULT_DIR NETLIST INPUT_DB SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report_error "$name is not given"
  }
}
set keys {run period_ps window cycles annotated_pct pins unknown_ps cells_mw kinds_mw macro_mw total_mw
          drivers_without_parasitics units_mw paths seconds}
set results [dict create]
foreach run $runs {
  set file $::env(RESULT_DIR)/$run.power
  if {![file readable $file]} {
    report_error "missing result $file"
  }
  set channel [open $file]
  set result [string trim [read $channel]]
  close $channel
  if {[catch {dict size $result}]} {
    report_error "unparsed result $file"
  }
  foreach key $keys {
    if {![dict exists $result $key]} {
      report_error "no $key in $file"
    }
  }
  if {[dict get $result run] ne $run || [llength [dict get $result cells_mw]] != 4} {
    report_error "unparsed result $file"
  }
  dict set results $run $result
}

set full [lindex [dict get $results workload cells_mw] 3]
if {$full <= 0.0} {
  report_error "full-load standard-cell power is $full mW"
}
set failures {}

# FIGURES
set out [open $::env(REPORT) w]
puts $out [format "Power at the typical corner (TT, 0.7 V, 25 C) from the NLDM Liberty, clk period %.0f ps" \
  [dict get $results workload period_ps]]
puts $out "netlist $::env(NETLIST), database $::env(INPUT_DB), parasitics $::env(SPEF)"
puts $out [format "%d drivers without parasitics, none of them loaded" \
  [dict get $results workload drivers_without_parasitics]]
puts $out ""
puts $out "standard cells (internal, switching, leakage), macros and total, mW"
puts $out [format "%-10s %-21s %7s %9s %9s %9s %9s %9s %9s %9s" \
  run window_ps cycles annotated internal switching leakage cells macros total]
foreach run $runs {
  set result [dict get $results $run]
  puts $out [format "%-10s %-21s %7.0f %8.1f%% %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
    $run [join [dict get $result window] -] [dict get $result cycles] [dict get $result annotated_pct] \
    {*}[dict get $result cells_mw] [dict get $result macro_mw] [dict get $result total_mw]]
  if {[dict get $result annotated_pct] < $annotation_floor_pct} {
    lappend failures [format "%s activity covers %.1f%% of the pins, under %.0f%%" \
      $run [dict get $result annotated_pct] $annotation_floor_pct]
  }
}
puts $out ""

# RATIOS
foreach {run label limit} [list idle "idle" $idle_limit_pct density10 "10% density" $partial_limit_pct] {
  set pct [expr {100.0 * [lindex [dict get $results $run cells_mw] 3] / $full}]
  set total_pct [expr {100.0 * [dict get $results $run total_mw] / [dict get $results workload total_mw]}]
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  puts $out [format "%-12s %5.1f%% of full-load standard-cell power, limit %.0f%%  %s  (totals %.1f%%)" \
    $label $pct $limit $verdict $total_pct]
  if {$verdict eq "FAIL"} {
    lappend failures [format "%s is %.1f%% of full load, over %.0f%%" $label $pct $limit]
  }
}
puts $out ""

# KINDS AND UNITS
puts $out "standard-cell power by kind, mW"
puts $out [format "%-10s %10s %13s %9s" run sequential combinational clock]
foreach run $runs {
  set kinds [dict get $results $run kinds_mw]
  puts $out [format "%-10s %10.3f %13.3f %9.3f" $run \
    [dict get $kinds Sequential] [dict get $kinds Combinational] [dict get $kinds Clock]]
}
puts $out ""

puts $out "standard-cell power by unit, mW"
puts $out [format "%-18s %-7s %9s %9s %9s %9s" unit path workload density10 idle 10%/full]
set paths [dict get $results workload paths]
set path_power [dict create]
dict for {unit path} $paths {
  set row {}
  foreach run $runs {
    lappend row [lindex [dict get $results $run units_mw $unit] 3]
  }
  if {![dict exists $path_power $path]} {
    dict set path_power $path 0.0
  }
  dict set path_power $path [expr {[dict get $path_power $path] + [lindex $row 0]}]
  set scaled [expr {[lindex $row 0] > 0.0 ? [format %.1f%% [expr {100.0 * [lindex $row 1] / [lindex $row 0]}]] : "-"}]
  puts $out [format "%-18s %-7s %9.3f %9.3f %9.3f %9s" $unit $path {*}$row $scaled]
}
puts $out ""
dict for {path power} $path_power {
  puts $out [format "%-7s %8.3f mW, %5.1f%% of full-load standard-cell power" $path $power [expr {100.0 * $power / $full}]]
}
set sparse_pct [expr {100.0 * [dict get $path_power sparse] / $full}]
puts $out [format "the sparse path takes %.1f%% at full load, the plan assumes %.1f%% or more: %s" \
  $sparse_pct $sparse_floor_pct [expr {$sparse_pct >= $sparse_floor_pct ? "holds" : "does not hold"}]]
puts $out ""

foreach run $runs {
  puts $out [format "%-10s %6.1f s of analysis, %d pins, %.0f ps of unknown value per net in the window" \
    $run [dict get $results $run seconds] [dict get $results $run pins] [dict get $results $run unknown_ps]]
}
foreach failure $failures {
  puts $out "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $out "POWER PASS"
}
close $out
puts [string trimright [read [set channel [open $::env(REPORT)]]]]
close $channel
if {[llength $failures] > 0} {
  exit 1
}
