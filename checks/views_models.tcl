# =============================================================================
# views_models.tcl  Timing model read back in one instance
# =============================================================================

set lib_file $::env(CHECK_LIB)
set netlist  $::env(CHECK_NETLIST)
set top      kmb
set check_name "views model check ([file tail $lib_file])"

set failures 0
proc verdict {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {item message} {
  verdict $item 0 $message
  puts "$::check_name: FAIL (cannot run)"
  exit 1
}

# -----------------------------------------------------------------------------
# Ports of the block
# -----------------------------------------------------------------------------

# The declarations after the module header of the routed netlist give the
# ports and their widths. Reading stops at the first wire or cell.
if {[catch {open $netlist r} channel]} {
  give_up inputs "$netlist: $channel"
}
set declarations {}
set bits 0
set in_module 0
while {[gets $channel line] >= 0} {
  if {!$in_module} {
    set in_module [regexp "^module $top\\M" $line]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      incr bits [expr {abs($high - $low) + 1}]
    } else {
      incr bits
    }
  } elseif {[regexp {^\s*(wire|assign|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $declarations] > 0} {
    break
  }
}
close $channel
if {[llength $declarations] == 0} {
  give_up inputs "no ports of module $top in $netlist"
}
set ports [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]

file mkdir $::env(CHECK_WORK)
set wrapper $::env(CHECK_WORK)/[file rootname [file tail $lib_file]]_top.v
set channel [open $wrapper w]
puts $channel "module views_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

# -----------------------------------------------------------------------------
# Model in one instance
# -----------------------------------------------------------------------------

with_output_to_variable reading {
  set ::read_failed [catch {read_liberty $::lib_file} ::read_message]
}
if {$read_failed} {
  give_up inputs "$lib_file: $read_message"
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $reading]
verdict "read" [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings reading [file tail $lib_file][expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"

with_output_to_variable linking {
  read_verilog $::wrapper
  set ::link_failed [catch {link_design views_top} ::link_message]
}
if {$link_failed} {
  give_up inputs "linking the model: $link_message"
}
set pins [llength [get_pins u_block/*]]
verdict "ports" [expr {$pins == $bits && ![regexp -nocase {warning|error} $linking]}] \
  "$pins model pins for $bits netlist port bits[expr {[regexp -nocase {warning|error} $linking] ? ": $linking" : ""}]"

# -----------------------------------------------------------------------------
# Arcs
# -----------------------------------------------------------------------------

# An ideal clock edge at clk, propagated through the model's insertion delay,
# no port delay and 5 fF on every output, so the figures are the model's own
# arcs.
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [get_ports s_vox_tvalid]
set_output_delay 0 -clock clk [get_ports m_map_tvalid]

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    give_up arcs "no $delay path [join $args]"
  }
  return [lindex $paths 0]
}

set late [sta::time_sta_ui [[worst_path max -to [get_ports m_map_tvalid]] data_arrival_time]]
set early [sta::time_sta_ui [[worst_path min -to [get_ports m_map_tvalid]] data_arrival_time]]
set setup [expr {10000 - [sta::time_sta_ui [[worst_path max -from [get_ports s_vox_tvalid]] slack]]}]
set hold [expr {-[sta::time_sta_ui [[worst_path min -from [get_ports s_vox_tvalid]] slack]]}]
verdict "arcs" [expr {$late > 0 && $early > 0 && $early <= $late}] \
  [format "clk to m_map_tvalid %.1f ps late, %.1f ps early" $late $early]
puts [format "FIGURE clk_to_map_tvalid_late   %8.1f ps" $late]
puts [format "FIGURE clk_to_map_tvalid_early  %8.1f ps" $early]
puts [format "FIGURE vox_tvalid_setup        %8.1f ps" $setup]
puts [format "FIGURE vox_tvalid_hold         %8.1f ps" $hold]

puts [expr {$failures == 0 ? "$check_name: PASS" : "$check_name: FAIL ($failures items)"}]
exit [expr {$failures == 0 ? 0 : 1}]
