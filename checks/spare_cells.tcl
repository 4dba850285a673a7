# =============================================================================
# spare_cells.tcl  Spare-cell share and reach of a placed design
# =============================================================================

set check_name "spare cell check"
source [file join [file dirname [info script]] layout_common.tcl]
if {![info exists ::env(CHECK_DEF)]} {
  give_up inputs "CHECK_DEF is not set"
}
set block [read_layout $::env(CHECK_DEF)]

set share_min 0.018

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# The flow names each group's cells spare_gN_*, its tie cell among them; the
# tie is not counted as a spare.
set groups [dict create]
set cells {}
set instances 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  incr instances
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_g([0-9]+)_(.*)$} [$inst getName] -> group role]} {
    dict lappend groups $group [list $x $y [$master getName] $role]
    if {$role ne "tie"} {
      incr spares
    }
  }
  if {![$master isBlock]} {
    lappend cells [list [$inst getName] $x $y]
  }
}

set expected [dict create]
foreach {master_name count} $spare_gates {
  dict set expected $master_name $count
}
dict set expected $spare_flop $spare_flops_per_group
set incomplete {}
set centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set found [dict create]
  foreach member $members {
    lassign $member x y master_name role
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    # Spare flops are left free for the clock tree, so repair may resize them.
    if {[string match SDFH* $master_name]} {
      set master_name $spare_flop
    }
    dict incr found $master_name
  }
  lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict for {master_name count} $expected {
    set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
    if {$have < $count} {
      lappend incomplete "g$group has $have $master_name"
    }
  }
}
verdict spare-groups [expr {[dict size $groups] > 0 && [llength $incomplete] == 0}] \
  "[dict size $groups] groups, [llength $incomplete] short of a cell [lrange $incomplete 0 2]"

set share [expr {$instances > 0 ? double($spares) / $instances : 0.0}]
verdict spare-share [expr {$share >= $share_min}] \
  [format "%d spare cells of %d instances, %.2f%% (at least %.1f%%)" $spares $instances [expr {100 * $share}] [expr {100 * $share_min}]]

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

set worst 0.0
set worst_cell ""
set beyond 0
foreach cell $cells {
  lassign $cell name x y
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $spare_reach} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
  }
}
verdict spare-reach [expr {[llength $centres] > 0 && $beyond == 0}] \
  [format "%d cells, farthest %.2f um from a group centre (%s), %d beyond %.0f um" \
    [llength $cells] $worst $worst_cell $beyond $spare_reach]

finish
