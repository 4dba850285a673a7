# =============================================================================
# port_hold.tcl  Worst hold path from a group of input ports
# =============================================================================

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "port hold: FAIL $message"
  exit 1
}

foreach name {HOLD_NETLIST HOLD_SPEF HOLD_SDC HOLD_PORTS HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {HOLD_NETLIST HOLD_SPEF HOLD_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
file delete -force $::env(HOLD_REPORT)

# One corner only, the fast one, so that no slow view stands in for it.
suppress_msg 1212
if {[catch {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
  read_verilog $::env(HOLD_NETLIST)
  link_design $design_top
  read_spef $::env(HOLD_SPEF)
} message]} {
  fail "design: $message"
}

# Every driver with a load must carry parasitics, else the path reads fast.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation report not understood"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HOLD_SDC)} message]} {
  fail "$::env(HOLD_SDC): $message"
}

set ports [get_ports -quiet $::env(HOLD_PORTS)]
if {[llength $ports] == 0} {
  fail "ports $::env(HOLD_PORTS) match nothing"
}
set path_ends [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
  fail "no hold path from $::env(HOLD_PORTS)"
}
set path_end [lindex $path_ends 0]
set points [get_property $path_end points]
set slack [expr {[$path_end slack] * 1e12}]
set start [get_full_name [get_property [lindex $points 0] pin]]
set end [get_full_name [get_property [lindex $points end] pin]]

sta::set_report_path_digits 4
sta::set_report_path_format full_clock_expanded
with_output_to_variable report [list sta::report_path_end $path_end]
set channel [open $::env(HOLD_REPORT) w]
puts $channel "Worst hold path from $::env(HOLD_PORTS) at FF, $unannotated drivers without parasitics"
puts $channel $report
close $channel
puts [format "port hold: %s at FF  %.1f ps  %s -> %s" $::env(HOLD_PORTS) $slack $start $end]
