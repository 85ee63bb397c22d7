set corner $::env(CHECK_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

set views $::env(VIEWS)
set process [string tolower [dict get $corner_process $corner]]
read_lef $views/vffn.lef
read_liberty -corner $corner $views/vffn_$process.lib
set master [[ord::get_db] findMaster vffn]
if {$master eq "NULL"} {
  stage_error "vffn.lef holds no block named vffn"
}

# WRAPPER
# The block stands as one cell, each pin on a port of the same name.
set widths {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
    if {![dict exists $widths $bus] || $bit > [dict get $widths $bus]} {
      dict set widths $bus $bit
    }
  } else {
    dict set widths $pin ""
  }
}
set declarations {}
set connections {}
dict for {name top} $widths {
  set first [expr {$top eq "" ? $name : "$name\[0\]"}]
  set direction [string tolower [[$master findMTerm $first] getIoType]]
  set range [expr {$top eq "" ? "" : "\[$top:0\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $::env(WORK)/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module vffn_wrapper ([join [dict keys $widths] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  vffn u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design vffn_wrapper

# PORT BUDGETS
# Timed with the block's own functional constraints and an ideal clock. The
# view's clock tree tables put the block's registers on the ideal edge, so each
# port path must meet the budget that the block was closed to, setup and hold.
read_sdc $::env(SDC)
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "BUDGETS %s: worst setup slack %.1f ps, worst hold slack %.1f ps at the ports" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  stage_error "the $corner timing view misses the port budgets"
}
