source [file join [file dirname [info script]] corners.tcl]

# The database of the base with the new connections, so that every other object
# keeps its order and attributes, and the wires of the changed nets as routed
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set list [open $::env(WIRES)]
set statements [split [read $list] "\n"]
close $list

set encoder [odb::dbWireEncoder]
set net "NULL"
set encoded 0
foreach statement [concat $statements {{net END}}] {
  set words [split [string trim $statement]]
  switch -- [lindex $words 0] {
    net {
      if {$net ne "NULL"} {
        $encoder end
        incr encoded
      }
      if {[lindex $words 1] eq "END"} {
        break
      }
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        stage_error "net [lindex $words 1] is missing or already has wires"
      }
      $encoder begin [odb::dbWire_create $net]
    }
    path {
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL"} {
        stage_error "no layer [lindex $words 1]"
      }
      $encoder newPath $layer ROUTED
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          stage_error "no via [lindex $words 1]"
        }
        $encoder addVia $via
      }
    }
    "" {
    }
    default {
      stage_error "unread wiring statement: $statement"
    }
  }
}
puts "ECO FINAL wires of $encoded nets encoded"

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
