read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# ROOT CLOCK
# Every flop of the gate lanes is taken off its lane gate and put on the net of the
# clk port.
set root [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_gate_engine.g_lane* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L"} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $root
  incr moved
}
puts "FAULT $moved flops of the gate lanes moved to the root clock"

write_db $::env(OUTPUT_DB)
