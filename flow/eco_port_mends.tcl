# =============================================================================
# eco_port_mends.tcl  Voxel input rate and busy at a rotation, in metal
# =============================================================================

# -----------------------------------------------------------------------------
# Voxel input: second_drop_q held at 1
# -----------------------------------------------------------------------------

# The patched RTL pops every step that is not a flush. The base database's
# pop waits one step on a beat of two dropped voxels unless second_drop_q is
# 1, and second_drop_q feeds nothing else, so every load of that register but
# the scan chain takes its value at 1. QN is then 0, which is the spare
# groups' tie. A load on an inverted net takes 1 from a spare inverter.
set drop_flop [find_register u_vox_in.second_drop_q]
set drop_loads {}
foreach item [output_tree $drop_flop] {
  lassign $item net polarity
  foreach iterm [input_loads $net] {
    if {[is_repeater [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    lappend drop_loads [list $iterm $polarity]
  }
}
if {[llength $drop_loads] == 0} {
  error "eco: second_drop_q reaches no logic"
}

# the tie of the group nearest the loads
set drop_point [mean_point [lmap load $drop_loads {[lindex $load 0] getInst}]]
set tie_net ""
set tie_distance 1e9
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group] || [distance $inst $drop_point] >= $tie_distance} {
    continue
  }
  set net [$block findNet spare_g${group}_tie_lo]
  if {$net ne "NULL"} {
    set tie_net $net
    set tie_distance [distance $inst $drop_point]
  }
}
if {$tie_net eq ""} {
  error "eco: no spare group's tie found"
}

set high_net ""
foreach load $drop_loads {
  lassign $load iterm polarity
  if {$polarity == 1} {
    move_pin $iterm $tie_net
  } else {
    if {$high_net eq ""} {
      set high_gate [take_spare INVx* $drop_point "second_drop_q held at 1, inverted loads"]
      set high_net [new_net eco_drop_high]
      connect_gate $high_gate [list A $tie_net] $high_net
    }
    move_pin $iterm $high_net
  }
}
puts [format "eco: second_drop_q held at 1, %d loads on %s at %.1f um: %s" [llength $drop_loads] \
  [$tie_net getName] $tie_distance [lmap load $drop_loads {pin_name [lindex $load 0]}]]

# -----------------------------------------------------------------------------
# STATUS.busy: rotate joins the search's idle term
# -----------------------------------------------------------------------------

# busy = vox_busy | sort_busy | !search_idle | rotate. Only the loads of the
# search's idle register that reach no endpoint but the busy snapshot change,
# to !(idle & !rotate) where they take !idle, or to idle & !rotate where they
# take idle. rotate_q's QN is !rotate.
set idle_flop     [find_register u_retire.idle_q]
set rotate_flop   [find_register u_radix_sort.rotate_q]
set snapshot_flop [find_register u_ring_node.snapshot_busy_q]
set snapshot_d    "[plain_name [$snapshot_flop getName]]/D"

set idle_tree [output_tree $idle_flop]
set busy_loads {}
foreach item $idle_tree {
  lassign $item net polarity
  foreach iterm [input_loads $net] {
    if {[is_repeater [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set endpoints [lmap pin [get_fanout -from [sta::find_pin [pin_name $iterm]] -endpoints_only] {pin_plain [get_full_name $pin]}]
    if {[lsearch -exact $endpoints $snapshot_d] < 0} {
      continue
    }
    if {[lsearch -exact -not $endpoints $snapshot_d] >= 0} {
      error "eco: [pin_name $iterm] reaches the busy snapshot and other endpoints: $endpoints"
    }
    lappend busy_loads [list $iterm $net $polarity]
  }
}
if {[llength $busy_loads] == 0} {
  error "eco: the search's idle register does not reach the busy snapshot alone through any load"
}

set busy_point [mean_point [lmap load $busy_loads {[lindex $load 0] getInst}]]
set rotate_n [signal_at [output_tree $rotate_flop] 1 $busy_point "rotate_q's QN to the busy term" eco_rotate_n]
set term_index 0
foreach load $busy_loads {
  lassign $load iterm net polarity
  incr term_index
  if {$polarity == 0} {
    set gate [take_spare AND2* [centre [$iterm getInst]] "busy at a rotation, idle & !rotate"]
    set term [new_net eco_busy_term_$term_index]
    connect_gate $gate [list A $net B $rotate_n] $term
  } else {
    set idle_gate [take_spare INVx* [centre [$iterm getInst]] "busy at a rotation, idle"]
    set idle_net [new_net eco_busy_idle_$term_index]
    connect_gate $idle_gate [list A $net] $idle_net
    set gate [take_spare NAND2* [centre [$iterm getInst]] "busy at a rotation, !idle | rotate"]
    set term [new_net eco_busy_term_$term_index]
    connect_gate $gate [list A $idle_net B $rotate_n] $term
  }
  move_pin $iterm $term
  puts "eco: busy term, [pin_name $iterm] from [$net getName] (polarity $polarity) to [$gate getName]"
}
