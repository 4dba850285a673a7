# =============================================================================
# hooks.tcl  Release B1 hooks present in a netlist
# =============================================================================

# Usage: tclsh checks/hooks.tcl NETLIST

set netlist [lindex $argv 0]
if {![file isfile $netlist]} {
  puts "FAIL inputs                 $netlist is missing"
  puts "hooks check: FAIL"
  exit 1
}

set handle [open $netlist r]
set text [read $handle]
close $handle

# instance name to master
set masters [dict create]
foreach {match master name} [regexp -all -inline {\n\s*(\w+)\s+\\?([^\s(]+)\s*\(} $text] {
  dict set masters $name $master
}

set failures 0

proc report {item ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc instances {pattern} {
  global masters
  return [lsort [dict keys $masters $pattern]]
}

# kept registers
foreach {item pattern} {
  hit-valid-flag      u_retire.lb_valid_q*
  overflow-event      u_vox_in.overflow_q*
  snapshot-overflow   u_ring_node.snapshot_overflow_q*
  clear-pulse         u_ring_node.status_clear_q*
} {
  set found [instances $pattern]
  report $item [expr {[llength $found] == 1}] "[llength $found] of 1: $found"
}

# clear pulse net
report clear-net [regexp {\mwire\s+status_clear\s*;} $text] "net status_clear"

# revision ties of 8'hA0
set wrong {}
for {set bit 0} {$bit < 8} {incr bit} {
  set name u_ring_node.u_revision_tie_$bit
  set expected [expr {(0xA0 >> $bit) & 1 ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  if {![dict exists $masters $name] || [dict get $masters $name] ne $expected} {
    lappend wrong $bit
  }
}
report revision-ties [expr {[llength $wrong] == 0}] "8'hA0 from 8 ties, bits wrong or missing: [expr {[llength $wrong] ? $wrong : {none}}]"

puts "hooks check: [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures ? 1 : 0}]
