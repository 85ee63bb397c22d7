source [file join [file dirname [info script]] corners.tcl]

# The router moves neighbours and clock trunks of nets that it is not asked to route,
# and fixed wires stall it. So this session starts from the DEF, holds every net but
# the changed ones as special wiring, and its result is used only for the changed nets.
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/drc.rpt

set changed {}
set list [open $::env(NETS)]
foreach name [split [read $list] "\n"] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $list

# HELD NETS
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] \
        [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "ECO ROUTE $held nets held as special wiring with $held_shapes shapes, [dict size $changed] nets to route"

# ROUTE
# The changed nets stay on M2 to M5, so that M6 and up with their vias are held by
# construction and a respin of the base remakes the lower masks only.
set_routing_layers -signal M2-M5
global_route -allow_congestion -verbose
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

set violations 0
if {[file exists $reports/drc.rpt]} {
  set drc [open $reports/drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
  }
  close $drc
}
set out [open $reports/drc_count.rpt w]
puts $out "DRC $violations violations after routing the changed nets"
close $out
if {$violations > 0} {
  stage_error "$violations router violations on the changed nets, see $reports/drc.rpt"
}

set unrouted {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$unrouted ne ""} {
  stage_error "changed nets left without wires: $unrouted"
}
write_def $::env(OUTPUT).def
