# =============================================================================
# eco_b1.tcl  Release B1 on the routed A0, spare cells and metal only
# =============================================================================

source [file join [file dirname [info script]] eco_begin.tcl]

# -----------------------------------------------------------------------------
# Change sites
# -----------------------------------------------------------------------------

set equal_flop    [find_instance {u_retire.lb_equal_q*}]
set valid_flop    [find_instance {u_retire.lb_valid_q*}]
set event_flop    [find_instance {u_vox_in.overflow_q*}]
set clear_flop    [find_instance {u_ring_node.status_clear_q*}]
set snapshot_flop [find_instance {u_ring_node.snapshot_overflow_q*}]
set flag_tie      [find_instance {u_ring_node.u_overflow_flag_tie}]
set reset_flop    [find_instance {u_core_reset.u_stage2}]

# clear pulse on the kept net status_clear
set clear_net [$block findNet status_clear]
if {$clear_net eq "NULL"} {
  error "eco: the net status_clear is missing"
}
set clear_inversions 1
set net $clear_net
while {[set driver [driver_of $net]] ne "" && [$driver getInst] ne $clear_flop} {
  set master_name [[[$driver getInst] getMaster] getName]
  if {![is_repeater $master_name]} {
    error "eco: status_clear is driven by $master_name, not by the clear register"
  }
  incr clear_inversions [inverts $master_name]
  set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
}
if {$driver eq "" || $clear_inversions % 2 != 0} {
  error "eco: status_clear does not carry the clear pulse"
}

# -----------------------------------------------------------------------------
# Hit test: equal and valid
# -----------------------------------------------------------------------------

# The equal flag's QN feeds the scan chain and the register's own hold mux as
# well as the record logic. Only the loads that reach other endpoints move
# to !(equal & valid); the others keep the plain flag, as the RTL does.
set equal_n [pin_net $equal_flop QN]
set valid_n [pin_net $valid_flop QN]
set equal_d "[$equal_flop getName]/D"
set hit_loads {}
foreach iterm [input_loads $equal_n] {
  set kept 1
  foreach endpoint [get_fanout -from [sta::find_pin [pin_name $iterm]] -endpoints_only] {
    set name [get_full_name $endpoint]
    if {$name ne $equal_d && ![string match */SI $name]} {
      set kept 0
    }
  }
  if {!$kept} {
    lappend hit_loads $iterm
  }
}
if {[llength $hit_loads] == 0} {
  error "eco: the equal flag reaches no record logic"
}
set hit_point [mean_point [concat [list $equal_flop $valid_flop] [lmap iterm $hit_loads {$iterm getInst}]]]

set hit_gate [take_spare OR2* $hit_point "hit test"]
set hit_n [new_net eco_hit_n]
move_pin [$hit_gate findITerm A] $equal_n
move_pin [$hit_gate findITerm B] $valid_n
[$hit_gate findITerm Y] connect $hit_n
foreach iterm $hit_loads {
  move_pin $iterm $hit_n
}
puts "eco: hit test, [llength $hit_loads] loads of [$equal_n getName] on [$hit_gate getName]: [lmap iterm $hit_loads {pin_name $iterm}]"

# -----------------------------------------------------------------------------
# Sticky overflow flag
# -----------------------------------------------------------------------------

# The spare flop holds the flag itself, so QN is its complement:
#   next = !core_reset & (overflow_event | (!status_clear & flag))
#        = reset_n & OAI21(status_clear, flag_n, overflow_event_n)
set event_n [pin_net $event_flop QN]
set flag_flop [take_spare SDFH* [centre $snapshot_flop] "overflow flag"]
set flag_n [pin_net $flag_flop QN]
set hold_gate [take_spare OAI21* [centre $flag_flop] "overflow flag, set and hold"]
set reset_gate [take_spare AND2* [centre $flag_flop] "overflow flag, core reset"]
set flag_hold [new_net eco_flag_hold]
set flag_next [new_net eco_flag_next]
move_pin [$hold_gate findITerm A1] $clear_net
move_pin [$hold_gate findITerm A2] $flag_n
[$hold_gate findITerm Y] connect $flag_hold
move_pin [$reset_gate findITerm A] $flag_hold
move_pin [$flag_flop findITerm D] $flag_next
[$reset_gate findITerm Y] connect $flag_next

# The event crosses the core from vox_in to ring_node, too far for the QN of
# its register to meet the slew limit. Spare buffers cut the route into spans,
# the first beside that register.
set event_net [buffer_route $event_n [centre $event_flop] [centre $hold_gate] "overflow event" eco_event_n]
move_pin [$hold_gate findITerm B] $event_net

lassign [core_reset_low $reset_flop [centre $reset_gate]] reset_n reset_distance reset_root tree_nets
move_pin [$reset_gate findITerm B] $reset_n
puts [format "eco: core reset from %s, %d nets in its tree, %s taken at %.1f um" \
  [$reset_root getName] $tree_nets [$reset_n getName] $reset_distance]

# snapshot bit from the flag, not the tie
set tie_net [pin_net $flag_tie L]
set tie_loads [input_loads $tie_net]
if {[llength $tie_loads] == 0} {
  error "eco: the overflow tie drives nothing"
}
set flag_gate [take_spare INVx* [mean_point [concat [list $flag_flop] [lmap iterm $tie_loads {$iterm getInst}]]] "overflow flag to the snapshot"]
set flag [new_net eco_flag]
move_pin [$flag_gate findITerm A] $flag_n
[$flag_gate findITerm Y] connect $flag
foreach iterm $tie_loads {
  move_pin $iterm $flag
}

source [file join [file dirname [info script]] eco_port_mends.tcl]

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------

set_revision 0xB1

source [file join [file dirname [info script]] eco_finish.tcl]
