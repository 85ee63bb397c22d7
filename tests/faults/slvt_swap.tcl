read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT TWINS
# Every LVT and RVT cell of the gate engine takes its SLVT twin of the same footprint.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match u_gate_engine.* [$inst getName]]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "FAULT $swapped cells of u_gate_engine swapped to SLVT"

write_db $::env(OUTPUT_DB)
