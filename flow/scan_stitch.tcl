source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# FIRST GLOBAL PLACEMENT
# Wire length alone is enough to order the chains by location.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -skip_io -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] spares.tcl]

# SCAN FLOPS BY LOCATION
set chain_count 16
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set flop_total [llength $flops]
if {$flop_total < $chain_count} {
  stage_error "only $flop_total scan flops for $chain_count chains"
}

# Chain lengths differ by one at most. The die is cut into four columns of
# four chains each, columns by x and chains within a column by y, so that each
# chain covers one compact patch.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count)}]
}
set by_x [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set column 0} {$column < 4} {incr column} {
  set column_lengths [lrange $lengths [expr {4 * $column}] [expr {4 * $column + 3}]]
  set column_size [tcl::mathop::+ {*}$column_lengths]
  set column_flops [lsort -real -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set offset 0
  foreach length $column_lengths {
    set patch [lrange $column_flops $offset [expr {$offset + $length - 1}]]
    incr offset $length

    # Snake through the patch in bands of 5.4 um.
    set ordered {}
    set bands [dict create]
    foreach flop $patch {
      dict lappend bands [expr {int([lindex $flop 2] / 5.4)}] $flop
    }
    set direction increasing
    foreach band [lsort -integer [dict keys $bands]] {
      lappend ordered {*}[lsort -real -$direction -index 1 [dict get $bands $band]]
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    lappend chains $ordered
  }
}

# A chain must not end on the first synchronizer stage, whose output would
# then reach scan_out straight from the asynchronous rst_n.
set fixed_chains {}
foreach chain $chains {
  set last [lindex $chain end 0]
  if {[regexp {^u_reset_sync[./]sync_first} [$last getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# STITCHING
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Its driver cone (buffer and tie cell) is removed
# once nothing else reads it.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      set used 0
      foreach pin [$driver getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[regexp {^TIE} [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
}

set scan_enable [port_net scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(OUTPUT).chains.rpt w]
puts $report "chain length scan_out first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach member $members {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $previous
    if {[[$flop findITerm SE] getNet] ne $scan_enable} {
      stage_error "[$flop getName] has SE off scan_en"
    }
    set previous [output_net $flop QN]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  free_port_net $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  # Each SDFH inverts from SI to QN, so an odd chain gives back scan_in inverted.
  set polarity [expr {[llength $members] % 2 ? "inverted" : "true"}]
  puts $report [format "%d %d %s %s %s" $chain [llength $members] $polarity \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
puts $report ""
puts $report "chain position flop x y"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach member [lindex $chains $chain] {
    puts $report [format "%d %d %s %.2f %.2f" $chain $position [[lindex $member 0] getName] \
      [lindex $member 1] [lindex $member 2]]
    incr position
  }
}
close $report

# Every SE pin on scan_en
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && [$se getNet] ne $scan_enable} {
    stage_error "[$inst getName] has SE off scan_en"
  }
}

global_connect
puts "SCAN $flop_total flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0]"

save_stage $::env(OUTPUT)
save_netlist $::env(OUTPUT).v
