source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  stage_error "port scan_en has no net"
}

# SCAN FLOPS
# DFFHQN and SDFH both give QN = !D in capture, so D and QN carry over as they
# are. A DFFHQx4 keeps its Q polarity through an inverter ahead of D.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set invert_data 0
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set twin_name SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    set twin_name SDFHx4_ASAP7_75t_$vt
    set invert_data 1
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    stage_error "[$inst getName] ($master_name) has no scan twin"
  } else {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    stage_error "scan twin $twin_name is not in the libraries"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach pin {D CLK} {
    if {![dict exists $nets $pin]} {
      stage_error "flop $name has no net on $pin"
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]

  set data_net [dict get $nets D]
  if {$invert_data} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_data_inverter]
    set inverted [odb::dbNet_create $block ${name}_data_inverted]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted
    set data_net $inverted
    dict set nets QN [dict get $nets Q]
  }
  [$flop findITerm D] connect $data_net
  [$flop findITerm CLK] connect [dict get $nets CLK]
  if {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> $twin_name"
}


dict for {swap count} $swapped {
  puts "SCAN swapped $count: $swap"
}
if {[dict size $swapped] == 0} {
  puts "SCAN netlist has no flops to swap"
}

save_stage $::env(OUTPUT)
save_netlist $::env(OUTPUT).v
