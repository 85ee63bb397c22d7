set out_dir $env(SYNTH_OUT)
set rtl_files $env(SYNTH_RTL)
set sdc_file $env(SYNTH_SDC)
set params [expr {[info exists env(SYNTH_PARAMS)] ? $env(SYNTH_PARAMS) : ""}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# The list comes from the make include: slow corner, LVT first since it sets the units
# and holds the kit cells named in the RTL, and the macros' typical views (in ns) last.
read_liberty $env(SYNTH_LIBS)

read_lef -tech $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_LEFS)

# CELLS NOT TO USE
# DFFHQx4 has no scan twin, and scan replaces every flop after the floorplan. Flops are
# LVT only. Falling-edge, set-reset and scan flops, latches and further clock gates have
# no place in the netlist. The small xp cells are barred as the platform bars them.
set_dont_use [list \
  DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
  DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* \
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_* \
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*]
unset_dont_use ICGx2_ASAP7_75t_L

# DESIGN RULES
# Registers keep their names and polarity, so the equivalence and RTL checks can pair them.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# UNITS
# The units that the top instantiates stay apart, so that the flat netlist names every
# cell after its unit.
set unit_modules {
  act_ingress token_ctrl gate_engine survivor_select row_request row_buffer
  up_engine down_engine result_egress reset_sync
  sram_1rw_128x64 sram_1rw_256x64 sram_1rw_256x128 rf_2p_128x64
}
set top_file [lsearch -inline -glob $rtl_files */vffn.sv]
set source [open $top_file]
set top_text [read $source]
close $source
set kept {}
foreach module $unit_modules {
  if {[regexp "\\m$module\\s+(#|u_)" $top_text]} {
    lappend kept $module
  }
}
if {[llength $kept]} {
  set_keep_hierarchy $kept
}

# RTL
set read_options {}
foreach param $params {
  lappend read_options -parameter $param
}
read_rtl -top vffn {*}$read_options $rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# gatesyn cuts a path only at the pin that a case analysis holds, so the test-mode bypass
# would carry the functional reset bound to every reset register. Synthesis takes the
# shift-mode bound there; the layout and sign-off propagate test_mode and time the real one.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 2500

# Clock gates stay as instantiated, also where an enable turns out constant.
set clock_gates [get_cells -hierarchical *u_icg]
if {![llength $clock_gates]} {
  error "no clock gate found in the design"
}
set_dont_touch $clock_gates

# scan_en reaches every flop once scan is in, so its tree is left to the layout.
set_dont_touch [get_nets scan_en]

# SYNTHESIS
# The build aims at 85% of the period. At the full period the estimate met the clock with
# nothing to spare, and global placement of that netlist missed it by about 400 ps. A build
# may name another share in SYNTH_AIM.
set aim [expr {[info exists env(SYNTH_AIM)] && $env(SYNTH_AIM) ne "" ? $env(SYNTH_AIM) : 0.85}]
set_layout_estimate -figures [list aim $aim]
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt

# CELL COUNTS BY UNIT
set kinds {cells flops clock_gates macros slvt}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set path [split $name ./]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  if {$unit ni $units} {
    lappend units $unit
    foreach kind $kinds {
      set count($unit,$kind) 0
    }
    set area($unit) 0.0
  }
  set found [list cells]
  if {[get_property $cell is_macro]} {
    lappend found macros
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend found flops
  } elseif {[string match ICG* $master]} {
    lappend found clock_gates
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend found slvt
  }
  foreach kind $found {
    incr count($unit,$kind)
  }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

foreach kind $kinds {
  set count(total,$kind) 0
}
set area(total) 0.0
foreach unit $units {
  foreach kind $kinds {
    incr count(total,$kind) $count($unit,$kind)
  }
  set area(total) [expr {$area(total) + $area($unit)}]
}

set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-20s %8s %12s %7s %12s %7s %6s" unit cells area_um2 flops clock_gates macros slvt]
foreach unit [concat [lsort $units] total] {
  puts $report [format "%-20s %8d %12.1f %7d %12d %7d %6d" $unit $count($unit,cells) $area($unit) \
    $count($unit,flops) $count($unit,clock_gates) $count($unit,macros) $count($unit,slvt)]
}
set standard_cells [expr {$count(total,cells) - $count(total,macros)}]
puts $report ""
puts $report [format "slvt_share %.3f of %d standard cells" \
  [expr {$standard_cells ? double($count(total,slvt)) / $standard_cells : 0.0}] $standard_cells]
puts $report [format "worst_setup_slack_ps %.1f" [worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $report

# NETLIST
write_netlist -flat -paths $out_dir/vffn.v
