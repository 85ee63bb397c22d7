# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

set output_dir $::env(OUTPUT_DIR)
set make_target [expr {[info exists ::env(MAKE_TARGET)] ? $::env(MAKE_TARGET) : "handoff"}]
file mkdir $output_dir

# The writer puts its own banner on the first line. Each view names this
# script and its make target there instead.
proc name_generator {file comment} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set end [string first "\n" $text]
  if {![string match "*generated-by:*" [string range $text 0 $end]]} {
    stage_error "$file does not begin with the writer's banner"
  }
  set channel [open $file w]
  puts -nonewline $channel "$comment[string range $text $end end]"
  close $channel
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set sdc_timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# TIMING VIEW
set process [string tolower [dict get $corner_process $corner]]
set liberty $output_dir/vffn_$process.lib
write_timing_model -library_name vffn_$process -corner $corner $liberty
name_generator $liberty "/* Written by flow/views.tcl (make $make_target) from the final layout at the $corner corner */"

# Mean clock arrival at the registers, which every arc of the view includes
set arrival [mean_clock_arrival clk $corner]
puts [format "VIEW %s insertion %.1f ps" $corner $arrival]

# ABSTRACT
if {$corner eq "slow"} {
  set abstract $output_dir/vffn.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  source [file join [file dirname [info script]] pin_cutouts.tcl]
  name_generator $abstract "# Written by flow/views.tcl and flow/pin_cutouts.tcl (make $make_target) from the final layout"
}
