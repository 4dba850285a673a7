# =============================================================================
# eco_f1.tcl  Release F1 on the routed F0, spare cells and metal only
# =============================================================================

source [file join [file dirname [info script]] eco_begin.tcl]

# -----------------------------------------------------------------------------
# Change sites
# -----------------------------------------------------------------------------

set end_flop    [find_register u_retire.end_q]
set offset_flop [find_register {u_retire.offset_q[0]}]
set rotate_flop [find_register u_radix_sort.rotate_q]
set last_flop   [find_register u_map_writer.out_last_q]
set keep_flop   [find_register u_map_writer.out_keep_q]
set held_flop   [find_register {u_map_writer.held_record_q[0]}]
set reset_flop  [find_instance {u_core_reset.u_stage2}]
set error_flops [lmap bank {0 1 2 3} {find_register "g_bank\[$bank\].u_bank.parity_error_q"}]

# The parity event leaves the bank slices as the AND of their checks' QN,
# which is its complement.
set event_gates {}
foreach iterm [input_loads [pin_net [lindex $error_flops 0] QN]] {
  set gate [$iterm getInst]
  set inputs [lmap input [signal_inputs $gate] {$input getNet}]
  set wanted [lmap flop $error_flops {pin_net $flop QN}]
  if {[llength $inputs] == 4 && [lsort $inputs] eq [lsort $wanted]} {
    lappend event_gates $gate
  }
}
if {[llength $event_gates] != 1} {
  error "eco: [llength $event_gates] gates join the four parity checks, where one was expected"
}
set event_gate [lindex $event_gates 0]
if {![string match AND4* [[$event_gate getMaster] getName]]} {
  error "eco: the parity checks meet in [[$event_gate getMaster] getName], not an AND4 of their QN"
}

set event_tree [repeater_tree [pin_net $event_gate Y] 1]

# The offset's bit 0 reaches the record buffer through its register's QN and
# repeaters. Only the loads that reach the buffer's bit 0 move.
set offset_tree [output_tree $offset_flop]
lassign [nearest_net $offset_tree 0 [centre $offset_flop]] offset_net
set offset_loads {}
foreach item $offset_tree {
  lassign $item net polarity
  foreach iterm [input_loads $net] {
    if {[is_repeater [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set endpoints [lmap pin [get_fanout -from [sta::find_pin [pin_name $iterm]] -endpoints_only] {pin_plain [get_full_name $pin]}]
    set buffer [lsearch -all -inline -regexp $endpoints {^u_map_writer\.buffer_record\[[0-9]+\]\[0\]/D$}]
    if {[llength $buffer] == 0} {
      continue
    }
    if {[llength $buffer] != [llength $endpoints] || $polarity != 0 || $net ne $offset_net} {
      error "eco: [pin_name $iterm] on [$net getName] reaches the record buffer's bit 0 and other endpoints or with another polarity: $endpoints"
    }
    lappend offset_loads $iterm
  }
}
if {[llength $offset_loads] == 0} {
  error "eco: the offset's bit 0 reaches no entry of the record buffer"
}

# The output register's tlast takes the buffer head's end flag on a load,
# (A1 & A2 & A3) | (B1 & B2), with its own state in one B term.
set last_gate [[driver_of [pin_net $last_flop D]] getInst]
if {![string match AO32* [[$last_gate getMaster] getName]]} {
  error "eco: out_last_q is driven by [[$last_gate getMaster] getName], not an AO32"
}
set head_end ""
set load_term ""
set hold_term ""
foreach pin {A1 A2 A3} {
  set starts [fanin_starts [$last_gate findITerm $pin]]
  if {[all_match $starts {^u_map_writer\.(buffer_end\[[0-9]+\]|read_pointer\[[0-9]\])$}]} {
    set head_end [pin_net $last_gate $pin]
  } elseif {![all_match $starts {^(rst_n|test_mode|u_core_reset\..*)$}]} {
    set load_term [pin_net $last_gate $pin]
  }
}
foreach {pin other} {B1 B2 B2 B1} {
  if {[fanin_starts [$last_gate findITerm $pin]] eq "u_map_writer.out_last_q"} {
    set hold_term [pin_net $last_gate $other]
  }
}
if {$head_end eq "" || $load_term eq "" || $hold_term eq ""} {
  error "eco: out_last_q's gate gives head end '$head_end', load '$load_term', hold '$hold_term'"
}

set tdata_net [[$block findBTerm {m_map_tdata[31]}] getNet]
set port_buffer [[driver_of $tdata_net] getInst]
set tie_net [pin_net $port_buffer A]
if {![is_repeater [[$port_buffer getMaster] getName]] || [inverts [[$port_buffer getMaster] getName]] ||
    ![string match TIELO* [[[[driver_of $tie_net] getInst] getMaster] getName]]} {
  error "eco: m_map_tdata\[31\] is not a buffer of a low tie"
}
puts "eco: parity event from [$event_gate getName], offset bit 0 on [$offset_net getName] to [llength $offset_loads] loads, head end [$head_end getName], load [$load_term getName], hold [$hold_term getName]"

# -----------------------------------------------------------------------------
# Output mark
# -----------------------------------------------------------------------------

# The load and the buffer head's bit come late, the first after m_map_tready
# and the second on the core reset's bound through the read pointer's
# decode. The mark therefore reads the held record instead, which holds the
# end token, and so the mark of a tlast beat, in the cycle after the load.
# The hold term of out_last_q's gate is 0 on a load or in reset, and the
# held bit is 0 after reset. The load flag and the mark are kept as their
# complements, so that their QN feed the gates, and the held bit passes an
# inverter and the select alone on its way to the port's buffer:
#   loaded_n_next = hold
#   record_last_n = OR2(keep_n, last_n)
#   tdata[31]     = AO22(INV(held_n), NOR2(INV(loaded), record_last_n), INV(loaded), mark_q)
#   mark_n_next   = INV(tdata[31])
# The kept mark needs no record_last term, since without a load the beat and
# so that term are those of the cycle before, which the kept mark includes.
set held_gate   [take_spare INVx* [mean_point [list $held_flop $port_buffer]] "tlast mark, held bit"]
set select_gate [take_spare AO22* [centre $port_buffer] "tlast mark, held or kept"]
set seen_flop   [take_spare SDFH* [centre $select_gate] "tlast mark, load seen"]
set mark_flop   [take_spare SDFH* [centre $select_gate] "tlast mark"]
set unseen_gate [take_spare INVx* [centre $select_gate] "tlast mark, no load seen"]
set take_gate   [take_spare NOR2* [centre $select_gate] "tlast mark, held bit taken"]
set mark_gate   [take_spare INVx* [centre $mark_flop] "tlast mark, next"]
set beat_gate   [take_spare OR2* [mean_point [list $keep_flop $last_flop $port_buffer]] "tlast beat with a record"]
set loaded      [pin_net $seen_flop QN]
set mark_out    [new_net eco_tile_mark]

connect_gate $held_gate [list A [pin_net $held_flop QN]] [new_net eco_held_bit]
move_pin [$seen_flop findITerm D] $hold_term
connect_gate $unseen_gate [list A $loaded] [new_net eco_mark_unloaded]
connect_gate $beat_gate [list A [pin_net $keep_flop QN] B [pin_net $last_flop QN]] [new_net eco_record_last_n]
connect_gate $take_gate [list A [pin_net $unseen_gate Y] B [pin_net $beat_gate Y]] [new_net eco_mark_take]
connect_gate $select_gate [list A1 [pin_net $held_gate Y] A2 [pin_net $take_gate Y] B1 [pin_net $unseen_gate Y] \
  B2 [pin_net $mark_flop QN]] $mark_out
connect_gate $mark_gate [list A $mark_out] [new_net eco_mark_n]
move_pin [$mark_flop findITerm D] [pin_net $mark_gate Y]
move_pin [$port_buffer findITerm A] $mark_out
puts "eco: m_map_tdata\[31\] from [$select_gate getName] through [$port_buffer getName], off [$tie_net getName]"

# -----------------------------------------------------------------------------
# Error windows
# -----------------------------------------------------------------------------

# Both flops give QN only:
#   sort_next = reset_n & OAI21(sort_n, rotate, event_n)
#   tile_next = reset_n & NAND2(event_n, AO22(rotate, sort_n, rotate_n, tile_n))
# Each gate takes the event and the rotation from the nearest net of their
# trees, so that no weak repeater drives both windows' gates.
set window_point [centre $end_flop]
set rotate_tree  [output_tree $rotate_flop]

set sort_flop  [take_spare SDFH* $window_point "sort window error"]
set sort_hold  [take_spare OAI21* [centre $sort_flop] "sort window, set and hold"]
set sort_reset [take_spare AND2* [centre $sort_flop] "sort window, core reset"]
set sort_n     [pin_net $sort_flop QN]

set tile_flop  [take_spare SDFH* [centre $sort_flop] "tile error"]
set tile_keep  [take_spare AO22* [centre $tile_flop] "tile error, rotation select"]
set tile_set   [take_spare NAND2* [centre $tile_flop] "tile error, set"]
set tile_reset [take_spare AND2* [centre $tile_flop] "tile error, core reset"]
set tile_n     [pin_net $tile_flop QN]

lassign [core_reset_low $reset_flop [centre $sort_reset]] sort_reset_n
lassign [core_reset_low $reset_flop [centre $tile_reset]] tile_reset_n

set point [centre $sort_hold]
connect_gate $sort_hold [list A1 $sort_n \
  A2 [signal_at $rotate_tree 0 $point "rotation to the sort window" eco_rotate] \
  B [signal_at $event_tree 1 $point "parity event to the sort window" eco_event_n]] [new_net eco_sort_error_hold]
connect_gate $sort_reset [list A [pin_net $sort_hold Y] B $sort_reset_n] [new_net eco_sort_error_next]
move_pin [$sort_flop findITerm D] [pin_net $sort_reset Y]

set point [centre $tile_keep]
connect_gate $tile_keep [list A1 [signal_at $rotate_tree 0 $point "rotation to the tile window" eco_rotate] A2 $sort_n \
  B1 [signal_at $rotate_tree 1 $point "rotation, complement, to the tile window" eco_rotate_n] B2 $tile_n] \
  [new_net eco_tile_error_kept_n]
connect_gate $tile_set [list A [signal_at $event_tree 1 [centre $tile_set] "parity event to the tile window" eco_event_n] \
  B [pin_net $tile_keep Y]] [new_net eco_tile_error_hold]
connect_gate $tile_reset [list A [pin_net $tile_set Y] B $tile_reset_n] [new_net eco_tile_error_next]
move_pin [$tile_flop findITerm D] [pin_net $tile_reset Y]

# -----------------------------------------------------------------------------
# End token
# -----------------------------------------------------------------------------

# bit 0 = end ? tile_error : offset[0], beside the buffer's write logic
set end_tree   [output_tree $end_flop]
set token_point [mean_point [lmap iterm $offset_loads {$iterm getInst}]]
set tile_gate  [take_spare INVx* [centre $tile_flop] "tile error to the end token"]
set token_gate [take_spare AO22* $token_point "end token's bit 0"]
connect_gate $tile_gate [list A $tile_n] [new_net eco_tile_error]
set end_q      [signal_at $end_tree 0 [centre $token_gate] "end token" eco_end]
set end_n      [signal_at $end_tree 1 [centre $token_gate] "end token, complement" eco_end_n]
connect_gate $token_gate [list A1 $end_q A2 [pin_net $tile_gate Y] B1 $end_n B2 $offset_net] [new_net eco_token_offset_0]
foreach iterm $offset_loads {
  move_pin $iterm [pin_net $token_gate Y]
}
puts "eco: end token's bit 0 on [$token_gate getName], [llength $offset_loads] loads moved: [lmap iterm $offset_loads {pin_name $iterm}]"

source [file join [file dirname [info script]] eco_port_mends.tcl]

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------

set_revision 0xF1

source [file join [file dirname [info script]] eco_finish.tcl]
