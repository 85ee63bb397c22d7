source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# CHANGE LIST
# Each line moves one pin from its old net to a new one. The old net must be the one
# that the base holds, so a list written for another layout stops here.
set changes [open $::env(CHANGES)]
set lines [split [read $changes] "\n"]
close $changes

set touched {}
set moved 0
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "instance,*" $line]} {
    continue
  }
  lassign [split $line ","] inst_name pin old new
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    stage_error "the base has no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_error "$inst_name has no pin $pin"
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  if {$current_name ne $old} {
    stage_error "$inst_name/$pin is on '$current_name', the change list says '$old'"
  }
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new]
    $net setSigType SIGNAL
  }
  # Spares are dont_touch against the repair steps, which this change leaves out.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$current ne "NULL"} {
    set net_kept [$current isDoNotTouch]
    $current setDoNotTouch 0
    $iterm disconnect
    $current setDoNotTouch $net_kept
    lappend touched $old
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  lappend touched $new
  incr moved
}

# NETS TO ROUTE
# Every net that lost or gained a pin loses its wires and is routed again in full.
set touched [lsort -unique $touched]
set routed_before 0
foreach name $touched {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    stage_error "the change touches the supply or special net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed_before
  }
}

set out [open $::env(OUTPUT).nets w]
puts $out [join $touched "\n"]
close $out
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
puts "ECO APPLY $moved pins moved, [llength $touched] nets to route, $routed_before of them routed in the base"
