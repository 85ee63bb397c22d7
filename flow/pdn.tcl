source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 are joined by a row of V1 cuts along their length, and
# the M2 rails are stacked straight up to the M9 straps, which carry the
# block's supply pins. Each V1 of the grid then has M2 on both sides. A stack
# that starts on M1 leaves its end cuts 2 nm of M2 (the platform's M2_M1 rule),
# and a signal V1 diagonally next to one breaks the 30 nm corner spacing of cuts
# without an end-cap. The pitch keeps a strap of each net over every macro, the
# narrowest of which is 8.36 um wide. A stack as wide as its strap closes the
# vertical tracks of M3, M5 and M7 under the strap at every rail, nearly half
# of them, and global routing overflowed. So a stack keeps three columns of
# cuts (0.28 um).
set m9_width 1.2
set m9_pitch 5.4
set m9_offset 1.0

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 3

# MACRO GRIDS
# M5 straps cross every M4 supply pin of a macro and M8 straps join them to
# M9. M8 stays over the macros, since over the rows it would cover rails of
# both nets. V6 needs the wider cut pitch to meet its spacing rule. A via
# stack across the whole 1 um of M8 leaves M6 pads over the 0.64 um limit of
# M6 and V7 cuts with 4 nm of M7 at their ends, so it keeps six rows.
# Each net gets its master's strap count, so the straps of the two nets
# alternate every 0.54 um from 0.6 um. The counts keep M5 at least 0.6 um from
# both macro edges, clear of the signal pins.
foreach master $macro_masters {
  if {![dict exists $::env(MACRO_STRAPS) $master]} {
    stage_error "MACRO_STRAPS gives no strap count for $master"
  }
  set straps [dict get $::env(MACRO_STRAPS) $master]
  define_pdn_grid -name $master -macro -cells $master -grid_over_boundary
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -pitch 1.08 -offset 0.6 -number_of_straps $straps
  add_pdn_stripe -grid $master -layer M8 -width 1.0 -pitch 4.32 -offset 1.0
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
  add_pdn_connect -grid $master -layers {M8 M9} -cut_pitch 0.114
}

pdngen -failed_via_report $::env(OUTPUT).failed_vias.rpt

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $::env(OUTPUT).$net.rpt]} {
    stage_error "supply net $net is not connected"
  }
}

save_stage $::env(OUTPUT)
