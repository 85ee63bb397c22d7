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

foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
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

# Netlists leave out the taps, which have no logic.
proc save_netlist {file} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [[$inst getMaster] getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $taps] $file
}
