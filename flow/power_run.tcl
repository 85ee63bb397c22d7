set timing_corners {typical}
source [file join [file dirname [info script]] corners.tcl]

# INPUTS
foreach name {RUN INPUT_DB SPEF SDC ACTIVITY WINDOW RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stage_error "$name is not given"
  }
}
set run $::env(RUN)
foreach file [list $::env(INPUT_DB) $::env(SPEF) $::env(SDC) $::env(ACTIVITY) $::env(WINDOW)] {
  if {![file readable $file] || [file size $file] == 0} {
    stage_error "missing or empty input $file"
  }
}
set window [string trim [exec cat $::env(WINDOW)]]
if {[llength $window] != 2 || ![string is wide -strict [lindex $window 0]] || ![string is wide -strict [lindex $window 1]]} {
  stage_error "unparsed window in $::env(WINDOW): $window"
}
set start [clock milliseconds]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# PARASITICS
# Only a driver whose net has no load may go without parasitics (an unused full-adder
# carry, for example).
read_spef $::env(SPEF)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated_drivers ""
set unparasitic_loads 0
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated_drivers $count
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL"} {
      stage_error "the parasitic annotation names $inst_name/$pin_name, which the database lacks"
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
      if {[incr unparasitic_loads] <= 10} {
        puts "no parasitics on the loaded net of $inst_name/$pin_name"
      }
    }
  } elseif {[regexp {^\s+\S+$} $line]} {
    incr unparasitic_loads
  } else {
    stage_error "unparsed line of the parasitic annotation: $line"
  }
}
if {$unannotated_drivers eq ""} {
  stage_error "no count in the parasitic annotation report"
}
if {$unparasitic_loads > 0} {
  stage_error "$unparasitic_loads loaded nets have no parasitics in $::env(SPEF)"
}

# UNITS
# A cell inside a unit belongs to it. A cell at the top (tree, hold and repair
# buffers) takes the unit of the cells it drives, through other top cells, or,
# with no unit ahead, that of its drivers. One that serves several is shared.
set unit_paths {
  u_gate_engine gate u_act_gate gate u_survivor_select gate
  u_row_request sparse u_row_buffer sparse u_up_buf sparse u_dn_buf sparse
  u_act_up sparse u_up_engine sparse u_down_engine sparse u_out_acc sparse
  u_act_ingress stream u_token_ctrl stream u_result_egress stream u_reset_sync stream
  shared shared
}

proc unit_of_name {name} {
  if {[regexp {^(u_[a-z_]+)[0-9]*\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc neighbour_units {inst direction} {
  global neighbour_memo
  set key [$inst getName]/$direction
  if {[info exists neighbour_memo($key)]} {
    return $neighbour_memo($key)
  }
  set neighbour_memo($key) {}
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set unit [unit_of_name [[$other getInst] getName]]
      if {$unit ne ""} {
        lappend units $unit
      } else {
        lappend units {*}[neighbour_units [$other getInst] $direction]
      }
    }
  }
  set units [lsort -unique $units]
  set neighbour_memo($key) $units
  return $units
}

set instance_unit [dict create]
set instance_is_macro [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set unit [unit_of_name $name]
  if {$unit eq ""} {
    set units [neighbour_units $inst out]
    if {[llength $units] == 0} {
      set units [neighbour_units $inst in]
    }
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  }
  if {![dict exists $unit_paths $unit]} {
    stage_error "instance $name is in no known unit ($unit)"
  }
  dict set instance_unit $name $unit
  dict set instance_is_macro $name [$master isBlock]
}

# SAIF
# The simulator writes the netlist's cells as leaves, so their pins appear only as
# the nets of the block's own scope. read_saif takes the ports and the modelled
# clock gates and macros from it, and every other pin takes the activity of its
# net, as every pin of a net switches with it in a run without delays.
proc read_net_activity {file} {
  set channel [open $file]
  set path {}
  set duration ""
  set tick ""
  set nets [dict create]
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path $name
    } elseif {[regexp {^\((\w+)$} $line -> keyword]} {
      lappend path $keyword
    } elseif {$line eq ")"} {
      set path [lrange $path 0 end-1]
    } elseif {$path eq {SAIFILE vffn_tb dut NET}} {
      if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} \
              $line -> name low high unknown toggles]} {
        stage_error "unparsed line $line_number of $file: $line"
      }
      set name [string map {\\ {}} $name]
      if {[dict exists $nets $name]} {
        stage_error "$file names $name twice"
      }
      dict set nets $name [list $high $toggles $unknown]
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> count unit]} {
      set tick [expr {$count * [dict get {fs 0.001 ps 1.0 ns 1000.0 us 1e6} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    }
  }
  close $channel
  if {$duration eq "" || $duration == 0 || $tick eq "" || [dict size $nets] == 0} {
    stage_error "$file has no duration, time scale or nets of vffn_tb/dut"
  }
  return [list [expr {$duration * $tick}] $nets]
}

proc parse_number {value context} {
  if {![string is double -strict $value]} {
    stage_error "unparsed value $value in $context"
  }
  return $value
}

# ACTIVITY
# The netlist and the database escape names differently, so both are compared
# without backslashes.
read_saif -scope vffn_tb/dut $::env(ACTIVITY)
lassign [read_net_activity $::env(ACTIVITY)] duration_ps nets
set pin_groups [dict create]
set unknown_time 0
set clock_activity ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  if {![dict exists $nets $name]} {
    continue
  }
  lassign [dict get $nets $name] high toggles unknown
  incr unknown_time $unknown
  set activity [expr {$toggles * $period / $duration_ps}]
  if {$name eq "clk"} {
    set clock_activity $activity
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[llength $pins] > 0} {
    dict lappend pin_groups [list $activity [expr {double($high) / $duration_ps}]] {*}$pins
  }
}
dict for {key pins} $pin_groups {
  lassign $key activity duty
  set_power_activity -pins [get_pins $pins] -activity $activity -duty $duty -clock clk
}
if {$clock_activity eq "" || abs($clock_activity - 2.0) > 0.02} {
  stage_error "$::env(ACTIVITY): clk switches $clock_activity times a period of $period ps, not 2"
}

# ANNOTATION
with_output_to_variable text {report_activity_annotation}
set pin_count 0
set unannotated ""
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> source count]} {
    incr pin_count $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  } elseif {[string trim $line] ne ""} {
    stage_error "unparsed line of the activity annotation: $line"
  }
}
if {$pin_count == 0 || $unannotated eq ""} {
  stage_error "no pin counts in the activity annotation of $run"
}
set annotated_pct [expr {100.0 * ($pin_count - $unannotated) / $pin_count}]

# DESIGN POWER
with_output_to_variable text {report_power -corner typical -digits 6}
set groups [dict create]
foreach line [split $text "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] in {Sequential Combinational Clock Macro Pad Total} && [llength $fields] == 6} {
    set values {}
    foreach value [lrange $fields 1 4] {
      lappend values [parse_number $value "report_power of $run"]
    }
    dict set groups [lindex $fields 0] $values
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    stage_error "no $group line in report_power of $run: $text"
  }
}

# INSTANCE POWER
set instance_report [file rootname $::env(RESULT)].instances.rpt
report_power -corner typical -instances [get_cells *] -digits 6 > $instance_report
set unit_power [dict create]
foreach unit [dict keys $unit_paths] {
  dict set unit_power $unit {0.0 0.0 0.0 0.0}
}
set macro_sum 0.0
set instance_sum 0.0
set channel [open $instance_report]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match ---* [lindex $fields 0]] || [lindex $fields 0] in {Internal Power}} {
    continue
  }
  if {[llength $fields] != 5} {
    stage_error "unparsed line of $instance_report: $line"
  }
  set values {}
  foreach value [lrange $fields 0 3] {
    lappend values [parse_number $value $instance_report]
  }
  set name [lindex $fields 4]
  set instance_sum [expr {$instance_sum + [lindex $values 3]}]
  if {![dict exists $instance_unit $name]} {
    if {[lindex $values 3] != 0.0} {
      stage_error "power on $name, which is in no unit"
    }
    continue
  }
  if {[dict get $instance_is_macro $name]} {
    set macro_sum [expr {$macro_sum + [lindex $values 3]}]
    continue
  }
  set unit [dict get $instance_unit $name]
  set sums {}
  foreach sum [dict get $unit_power $unit] value $values {
    lappend sums [expr {$sum + $value}]
  }
  dict set unit_power $unit $sums
}
close $channel
set total [lindex [dict get $groups Total] 3]
if {abs($instance_sum - $total) > 0.005 * $total} {
  stage_error "$run: instances add up to $instance_sum W, the design to $total W"
}

set macro [lindex [dict get $groups Macro] 3]
if {abs($macro_sum - $macro) > 0.005 * $macro} {
  stage_error "$run: macros add up to $macro_sum W, the Macro group to $macro W"
}

# RESULT
# In mW, with the standard cells as the design less its macros
set cells {}
foreach all [dict get $groups Total] part [dict get $groups Macro] {
  lappend cells [expr {1e3 * ($all - $part)}]
}
set kinds_mw [dict create]
foreach group {Sequential Combinational Clock} {
  dict set kinds_mw $group [expr {1e3 * [lindex [dict get $groups $group] 3]}]
}
set unit_mw [dict create]
dict for {unit values} $unit_power {
  set row {}
  foreach value $values {
    lappend row [expr {1e3 * $value}]
  }
  dict set unit_mw $unit $row
}
set result [dict create run $run period_ps $period window $window cycles [expr {$duration_ps / $period}] \
  annotated_pct $annotated_pct pins $pin_count unknown_ps [expr {double($unknown_time) / [dict size $nets]}] \
  cells_mw $cells kinds_mw $kinds_mw macro_mw [expr {1e3 * $macro}] total_mw [expr {1e3 * $total}] \
  drivers_without_parasitics $unannotated_drivers units_mw $unit_mw paths $unit_paths \
  seconds [expr {([clock milliseconds] - $start) / 1000.0}]]
set out [open $::env(RESULT) w]
puts $out $result
close $out
puts "POWER $run [format {standard cells %.3f mW, macros %.3f mW, %.1f%% of pins annotated} \
  [lindex $cells 3] [expr {1e3 * $macro}] $annotated_pct]"
