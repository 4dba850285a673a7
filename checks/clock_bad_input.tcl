# =============================================================================
# clock_bad_input.tcl  Clock tree with one port register clocked late
# =============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Two hold buffers in front of the clock pin of the map output's valid
# register put it well behind the other registers.
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_map_writer.out_valid_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "bad input: no map output valid register"
  exit 1
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set k 0} {$k < 2} {incr k} {
  set buffer [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_R] late_clock_buffer_$k]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$k]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "bad input: clock of [$flop getName] delayed by two hold buffers"
write_db $::env(BAD_ODB)
