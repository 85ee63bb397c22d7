set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set macro_masters $::env(MACRO_MASTERS)

set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Setup is judged at SS and hold at FF, each in a scene of its own. A script may
# ask for the typical corner too by setting timing_corners first. The macros
# have a typical view only, which serves every corner.
if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
set corner_process {slow SS typical TT fast FF}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set process [dict get $corner_process $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] family date
      set file [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*] 0]
      if {$file eq ""} {
        puts "ERROR: no Liberty file for $family $vt $process"
        exit 1
      }
      read_liberty -corner $corner $file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# The platform's small cells stay barred, as in synthesis. Hold repair alone may
# use its hold buffers (HB*xp*), since every fakeram input needs about 50 ps of
# hold and the delay cells do that in fewer cells.
proc bar_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFF* */DHL* */DLL*}]
}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
}

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc save_stage {base} {
  file mkdir [file dirname $base]
  write_db $base.odb
  write_def $base.def
}

# Netlists leave out the taps and fillers, which have no logic.
proc save_netlist {file} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $file
}

# Setup at SS and hold at FF, in ps, as one line each for the stage's log and report
proc report_stage_timing {stage file} {
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
  set hold_wns [worst_slack -min -corner fast]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]
  set line [format "TIMING %s setup SS wns %.1f tns %.1f hold FF wns %.1f tns %.1f ps" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $line
  set out [open $file a]
  puts $out $line
  close $out
}

# Extracted parasitics for timing, written to the SPEF file given. A layout with
# shorts cannot be extracted; its timing then comes from the global routes and
# no SPEF is written.
proc extract_for_timing {spef} {
  global platform_dir
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "WARNING: extraction failed ($message), timing is estimated from the global routes"
    file delete $spef
    estimate_parasitics -global_routing
    return estimated
  }
  write_spef $spef
  read_spef $spef
  return extracted
}
