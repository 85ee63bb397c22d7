# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and would hide hold misses at the chip level.
set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
set sdc_timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(VIEW_CORNER)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# TIMING VIEW
write_timing_model -library_name vffn_$corner -corner $corner $output_dir/vffn_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/vffn.lef
}
