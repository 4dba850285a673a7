# =============================================================================
# spare_bad_input.tcl  Placed design with one spare group removed
# =============================================================================

set check_name "spare bad input"
source [file join [file dirname [info script]] layout_common.tcl]
set block [read_layout $::env(CHECK_DEF)]

# group centres
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
set centres [dict create]
dict for {group insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  dict set centres $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The group farthest from its nearest neighbour leaves the widest gap.
set chosen ""
set widest 0.0
dict for {group centre} $centres {
  set nearest 1e9
  dict for {other other_centre} $centres {
    if {$other ne $group} {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - [lindex $other_centre 0], [lindex $centre 1] - [lindex $other_centre 1]))}]
    }
  }
  if {$nearest > $widest} {
    set widest $nearest
    set chosen $group
  }
}
if {$chosen eq ""} {
  puts "bad input: no spare group found"
  exit 1
}
foreach inst [dict get $members $chosen] {
  odb::dbInst_destroy $inst
}
puts [format "bad input: spare group g%s at (%.1f, %.1f) removed, %.1f um from the next group" \
  $chosen {*}[dict get $centres $chosen] $widest]
write_def $::env(BAD_DEF)
