# MODE SETTINGS
# func.sdc and shift.sdc set sdc_mode, and func is taken when nothing sets it.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# The reset bound leaves the first synchronizer stage most of a functional cycle, and
# spreads the test bypass over half a shift cycle.
switch -- $sdc_mode {
  func {
    set clock_period 800
    set test_level 0
    set reset_bound 200
  }
  shift {
    set clock_period 5000
    set test_level 1
    set reset_bound 2500
  }
  default {
    error "sdc_mode must be func or shift, not $sdc_mode"
  }
}

# CLOCK
# Times are in ps and loads in fF, the units of the kit's Liberty.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# CASE ANALYSIS
# Scan enable is static in each mode (0 in func, 1 in shift), so it needs no input delay.
set_case_analysis $test_level [get_ports scan_en]
# Test mode is static alike, and selects the reset bypass that is bounded below.
set_case_analysis $test_level [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have only a typical view, so their derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set data_inputs [get_ports -filter "direction == input" {wgt_* row_* req_* act_* res_* scan_in* rst_n scan_en test_mode}]
set north_outputs [get_ports -filter "direction == output" {wgt_* row_* req_*}]
set east_outputs [get_ports -filter "direction == output" {act_* res_*}]
set test_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
# A timing view of the block is written without the clock's driver, which the view
# would otherwise count into every arc.
if {![info exists sdc_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 $north_outputs
set_load 5 $east_outputs
set_load 10 $test_outputs

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH INTERFACE
set north_inputs [get_ports -filter "direction == input" {wgt_* row_* req_*}]
set_input_delay {*}$outside -max 450 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# EAST INTERFACE
set east_inputs [get_ports -filter "direction == input" {act_* res_*}]
set_input_delay {*}$outside -max 380 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 380 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# TEST INTERFACE
set test_delay [expr {0.4 * $clock_period}]
set_input_delay {*}$outside -max $test_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $test_delay $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# RESET
# rst_n is asynchronous, so its path to the synchronizer (and the shift-mode bypass) gets a bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
