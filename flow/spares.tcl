# SPARE CELLS
# Clusters of spare gates and a scan flop, for fixes in metal alone. The core is
# cut into bins, and each bin that holds logic after the first global placement
# gets a cluster at the centre of its cells. Bins with at least 70% of the
# densest bin's cells get two, at the centres of their left and right halves.
# Every functional input is tied low, outputs stay open, and the clusters are
# fixed before the final placement, which then builds around them. The flops
# hang on the root clock and join the scan chains like any other flop, so they
# are left free of dont_touch until the tree is built.
set spare_mix {NAND2x1 2 NOR2x1 2 INVx2 2 BUFx4 1 AO21x1 1 OA21x2 1 AO22x1 1 XOR2x1 1 FAx1 1 SDFHx1 1}
set spare_columns 8
set spare_rows 5
set spare_least_cells 100
set spare_dense_share 0.7

set core [$block getCoreArea]
set bin_width [expr {[$core dx] / double($spare_columns)}]
set bin_height [expr {[$core dy] / double($spare_rows)}]

# Placed logic by bin
set bin_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($spare_columns - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
  set row [expr {min($spare_rows - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
  dict lappend bin_cells "$column $row" [list $x $y]
}
set densest 0
dict for {bin cells} $bin_cells {
  set densest [expr {max($densest, [llength $cells])}]
}

proc centre_of {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set x [expr {$x + [lindex $cell 0]}]
    set y [expr {$y + [lindex $cell 1]}]
  }
  return [list [expr {round($x / [llength $cells])}] [expr {round($y / [llength $cells])}]]
}

set anchors {}
foreach bin [lsort -dictionary [dict keys $bin_cells]] {
  set cells [dict get $bin_cells $bin]
  if {[llength $cells] < $spare_least_cells} {
    continue
  }
  if {[llength $cells] < $spare_dense_share * $densest} {
    lappend anchors [centre_of $cells]
    continue
  }
  set middle [expr {[$core xMin] + ([lindex $bin 0] + 0.5) * $bin_width}]
  set left {}
  set right {}
  foreach cell $cells {
    if {[lindex $cell 0] < $middle} {
      lappend left $cell
    } else {
      lappend right $cell
    }
  }
  foreach half [list $left $right] {
    if {[llength $half] > 0} {
      lappend anchors [centre_of $half]
    }
  }
}

# Cells of each cluster
set low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  stage_error "clk or scan_en has no net for the spare flops"
}
set spares {}
set spare_flops {}
set cluster 0
foreach anchor $anchors {
  set prefix [format "spare_%02d" $cluster]
  lassign $anchor x y
  set tie [odb::dbInst_create $block $low_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  lappend spares $tie

  # Three rows, filled in turn, keep a cluster about 4 um wide.
  set row_ends [list [expr {$x + [[$tie getMaster] getWidth]}] $x $x]
  set row_height [[$tie getMaster] getHeight]
  set placed 1

  foreach {base count} $spare_mix {
    set master [$db findMaster ${base}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      stage_error "spare cell ${base}_ASAP7_75t_L is not in the libraries"
    }
    regexp {^([A-Z0-9]+?)x} $base -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        switch $pin {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable_net}
          SI {}
          default {$iterm connect $low}
        }
      }
      set row [expr {$placed % 3}]
      $inst setLocation [lindex $row_ends $row] [expr {$y + $row * $row_height}]
      lset row_ends $row [expr {[lindex $row_ends $row] + [$master getWidth]}]
      incr placed
      lappend spares $inst
      if {[$master isSequential]} {
        lappend spare_flops $inst
      }
    }
  }
  incr cluster
}

# Legal sites, then fixed
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {$inst ni $spare_flops} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "SPARES %d clusters of %d bins, %d cells with %d flops, and %d tie cells (densest bin %d cells)" \
  $cluster [expr {$spare_columns * $spare_rows}] [expr {[llength $spares] - $cluster}] [llength $spare_flops] \
  $cluster $densest]
