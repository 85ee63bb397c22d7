source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
bar_cells
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/timing.rpt
estimate_parasitics -placement
report_stage_timing place $reports/timing.rpt

# MACRO CLOCK GATES
# Every macro clock pin must hang on a clock gate of its own, so the tree never
# sees a macro as a sink.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {clk} $pin]} {
      continue
    }
    set driver [clock_driver $iterm]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
        [llength [[$iterm getNet] getITerms]] != 2} {
      stage_error "macro pin [$inst getName]/$pin is not behind a clock gate of its own"
    }
  }
}

# REGION CLOCK GATES
# A gate whose clock reaches many registers, directly or through further gates,
# stands near the clock pin so that a stopped region stops its trunk too. Its
# enable driver moves beside it, since the gate sees the clock early.
proc gated_registers {gate} {
  set count 0
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || [$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr count [gated_registers $inst]
    } elseif {[string match BUF* $master]} {
      incr count [gated_registers_of_net [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc gated_registers_of_net {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set flop_count 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flop_count
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  }
}
set region_limit [expr {max(256, $flop_count / 20)}]

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$pin_box xMin], [$core xMin]) / double($dbu) + 3.0}]
set root_y [expr {[$core yMin] / double($dbu) + 3.0}]

set region_gates 0
foreach gate $gates {
  set registers [gated_registers $gate]
  if {$registers < $region_limit} {
    continue
  }
  set x [expr {$root_x + 4.0 * ($region_gates % 4)}]
  set y [expr {$root_y + 2.16 * ($region_gates / 4)}]
  puts [format "REGION gate %s with %d registers moved to %.2f %.2f" [$gate getName] $registers $x $y]
  place_inst -name [$gate getName] -location [list $x $y]
  set enable_driver [clock_driver [$gate findITerm ENA]]
  if {$enable_driver ne "NULL"} {
    set driver [$enable_driver getInst]
    place_inst -name [$driver getName] -location [list [expr {$x + 1.5}] $y]
    # An enable that leaves its register through a gate (the reset OR) brings
    # that register along too.
    if {[$driver findITerm CLK] eq "NULL"} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [set source [clock_driver $input]] ne "NULL" &&
            [[$source getInst] findITerm CLK] ne "NULL"} {
          place_inst -name [[$source getInst] getName] -location [list [expr {$x + 1.5}] [expr {$y + 0.27}]]
        }
      }
    }
  }
  incr region_gates
}
puts "REGION $region_gates clock gates with at least $region_limit registers each, of [llength $gates] gates"
if {$region_gates > 0} {
  detailed_placement
}

# CLOCK TREE
# Clock wires are priced as M5, where the trunk runs, and not by the platform's
# general figure, which is nearly three times the resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 60 -apply_ndr none

# Trunk nets reach no register or macro clock pin. They get double spacing on
# M5 to M7, to which the routing layers above bind them. Their width stays the
# least, because the width table of these layers skips from 0.024 to 0.12 um,
# and the router routes a rule of double width at the least width with no
# extra spacing.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
proc is_clock_cell {inst} {
  regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]
}

set trunk_nets {}
set leaf_nets 0
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set trunk 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      set trunk 0
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  } else {
    incr leaf_nets
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "CLOCK [llength $trunk_nets] trunk nets with the wide rule, $leaf_nets nets to registers"
detailed_placement

# Spare flops are kept from here on. The tree builder stops on a flop with
# dont_touch, so they stay free until it has run.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      stage_error "spare flop [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "SPARES $spare_flops spare flops kept after the tree"

# REPAIR AFTER THE TREE
# Port delays count from the mean clock arrival, which needs the built tree,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing tree $reports/timing.rpt

repair_design
repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
check_placement -verbose -report_file_name $reports/placement.rpt
optimize_mirroring
estimate_parasitics -placement

# REPORTS
report_stage_timing cts $reports/timing.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $reports/latency_$corner.rpt
  report_clock_skew -corner $corner > $reports/skew_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_design_area

save_stage $::env(OUTPUT)
save_netlist $::env(OUTPUT).v
