read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# DELAY CHAIN
# A flop of the reset synchronizer is moved behind three added buffers of its own,
# which clock it about 50 ps later than before at the slow corner.
set flop NULL
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  puts "ERROR: no flop in u_reset_sync"
  exit 1
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 3} {incr index} {
  set inst [odb::dbInst_create $block $buffer fault_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$index]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "FAULT [$flop getName] behind 3 added buffers"

write_db $::env(OUTPUT_DB)
