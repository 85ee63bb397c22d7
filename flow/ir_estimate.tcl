set timing_corners {typical}
source [file join [file dirname [info script]] corners.tcl]

set drop_limit_pct 3.0
set supply_volts 0.7

foreach name {INPUT_DB SDC REPORT MACRO_EXTRA_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_error "$name is not given"
  }
}

# Power added to each macro on top of its Liberty power, in mW
set macro_extra_mw $::env(MACRO_EXTRA_MW)
foreach master $macro_masters {
  if {![dict exists $macro_extra_mw $master]} {
    stage_error "MACRO_EXTRA_MW gives no power for $master"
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
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir [file dirname $::env(REPORT)]
file mkdir $report_dir

# POWER
# Default activity for the logic, and every macro clocked in every cycle, which
# is the full-load case for the macros' Liberty power.
set_power_activity -global -activity 0.2
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_extra_mw $master]} {
    lappend macros $inst
    foreach iterm [$inst getITerms] {
      if {[regexp {clk} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        set_power_activity -pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -activity 2.0
      }
    }
  }
}
if {[llength $macros] == 0} {
  stage_error "no macros found"
}

report_power -corner typical > $report_dir/power.rpt
set macro_lines {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  with_output_to_variable text [list report_power -corner typical -instances [get_cells $name] -digits 6]
  set liberty_w ""
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [lindex $fields end] eq $name && [string is double [lindex $fields 3]]} {
      set liberty_w [lindex $fields 3]
    }
  }
  if {$liberty_w eq ""} {
    stage_error "no power of $name in the report: [string trim $text]"
  }
  set total_w [expr {$liberty_w + 1e-3 * [dict get $macro_extra_mw $master]}]
  set_pdnsim_inst_power -inst $name -power $total_w
  lappend macro_lines [format "%-24s %-20s %8.3f %8.3f" $name $master [expr {1e3 * $liberty_w}] [expr {1e3 * $total_w}]]
}

# STATIC DROP
# The block is fed over its M9 straps, which are its supply pins.
set out [open $::env(REPORT) w]
puts $out "static IR drop at the typical corner ($supply_volts V), activity 0.2, macros clocked every cycle"
puts $out [format "%-24s %-20s %8s %8s" macro master lib_mw total_mw]
foreach line $macro_lines {
  puts $out $line
}
set failures 0
foreach {net voltage} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltages $report_dir/ir_$net.csv
  file delete $voltages
  analyze_power_grid -net $net -corner typical -source_type FULL -voltage_file $voltages
  if {![file exists $voltages]} {
    stage_error "no voltage file for $net"
  }
  set file [open $voltages]
  set worst 0.0
  set count 0
  foreach line [lrange [split [read $file] "\n"] 1 end] {
    set fields [split $line ","]
    if {[llength $fields] < 2} {
      continue
    }
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      stage_error "unparsed line in $voltages: $line"
    }
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
    incr count
  }
  close $file
  if {$count == 0} {
    stage_error "no pin voltages in $voltages"
  }
  set pct [expr {100.0 * $worst / $supply_volts}]
  puts $out [format "%-4s worst drop %.2f mV, %.2f%% of the supply, over %d pins" $net [expr {1e3 * $worst}] $pct $count]
  if {$pct > $drop_limit_pct} {
    puts $out "FAIL $net drop over $drop_limit_pct%"
    incr failures
  }
}
if {$failures == 0} {
  puts $out "PASS every rail within $drop_limit_pct% of the supply"
}
close $out
puts [exec cat $::env(REPORT)]
if {$failures > 0} {
  exit 1
}
