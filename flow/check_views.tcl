set corner $::env(CHECK_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

set views $::env(VIEWS)
set process [string tolower [dict get $corner_process $corner]]
foreach file [list vffn.lef vffn_$process.lib vffn.v vffn_$process.spef vffn_func.sdc vffn_shift.sdc] {
  if {![file exists $views/$file]} {
    stage_error "$views/$file is missing"
  }
}

# ABSTRACT
read_lef $views/vffn.lef
set master [[ord::get_db] findMaster vffn]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  stage_error "vffn.lef holds no block named vffn"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# TIMING VIEW
read_liberty -corner $corner $views/vffn_$process.lib
set cell [get_lib_cells -quiet vffn_$process/vffn]
if {$cell eq ""} {
  stage_error "vffn_$process.lib holds no cell vffn in a library vffn_$process"
}
set liberty_pins [lmap pin [get_lib_pins vffn_$process/vffn/*] {get_name $pin}]

# NETLIST AND PARASITICS
read_verilog $views/vffn.v
link_design vffn
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
read_spef $views/vffn_$process.spef

# The three views must agree on every signal pin.
foreach {name pins} [list "vffn_$process.lib" $liberty_pins "vffn.v" $ports] {
  set missing {}
  foreach pin $lef_pins {
    if {$pin ni $pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $lef_pins} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    stage_error "$name lacks [llength $missing] pins of vffn.lef ([lrange $missing 0 4]) and has [llength $extra] more ([lrange $extra 0 4])"
  }
}

# CONSTRAINTS
# Linking again clears the constraints of the mode before, with a warning.
# The func period is the build's (FUNC_PERIOD, 1000 ps for the 1.0 GHz releases).
set func_period [expr {[info exists ::env(FUNC_PERIOD)] ? $::env(FUNC_PERIOD) : 1000}]
set periods [list func $func_period shift 5000]
foreach mode {func shift} {
  if {$mode ne "func"} {
    link_design vffn
  }
  read_sdc $views/vffn_$mode.sdc
  set clock [get_clocks -quiet clk]
  if {$clock eq "" || abs([get_property $clock period] - [dict get $periods $mode]) > 0.01} {
    stage_error "vffn_$mode.sdc does not define clk at [dict get $periods $mode] ps"
  }
}

puts [format "VIEWS %s: vffn.lef %d pins on %.3f x %.3f um, vffn_%s.lib %d pins, vffn.v %d ports and %d instances, parasitics and both modes read" \
  $corner [llength $lef_pins] $width $height $process [llength $liberty_pins] [llength $ports] [llength [$block getInsts]]]
