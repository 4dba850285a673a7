# =============================================================================
# vt_share.tcl  Threshold-voltage mix of the standard cells
# =============================================================================

set check_name "Vt check"
source [file join [file dirname [info script]] layout_common.tcl]
set block [read_design]

set slvt_limit 0.32

# Taps, fill and decap carry no logic and are left out of the count.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[is_physical $master]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  give_up inputs "no standard cell found"
}
verdict cell-flavours [expr {[llength $unknown] == 0}] \
  "$total standard cells with a known Vt, $physical taps and fill left out, [llength $unknown] of unknown Vt [lrange [lsort -unique $unknown] 0 2]"

set slvt [expr {double([dict get $counts SL]) / $total}]
verdict slvt-share [expr {$slvt <= $slvt_limit}] \
  [format "SLVT %.2f%% (%d cells, limit %.0f%%), LVT %.2f%% (%d), RVT %.2f%% (%d)" \
    [expr {100 * $slvt}] [dict get $counts SL] [expr {100 * $slvt_limit}] \
    [expr {100.0 * [dict get $counts L] / $total}] [dict get $counts L] \
    [expr {100.0 * [dict get $counts R] / $total}] [dict get $counts R]]

finish
