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

# net drivers and instance inputs
set output_pins {Y QN Q SN CON GCLK L H rd_out}
set drivers [dict create]
set inputs [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+\\?([^\s(]+)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {![dict exists $masters $name]} {
    continue
  }
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*\\?([^\s()]*)\s*\)} $body] {
    if {$pin in $output_pins} {
      dict set drivers $net $name
    } else {
      dict set inputs $name $pin $net
    }
  }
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

# Overflow tie. Its net must reach the snapshot register's D pin through
# logic alone, because the next release moves only that input.
proc fanin_reaches {net target depth} {
  global drivers inputs masters
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0 || ![dict exists $drivers $net]} {
    return 0
  }
  set driver [dict get $drivers $net]
  if {[regexp {^(DFF|SDF|ICG|fakeram)} [dict get $masters $driver]] || ![dict exists $inputs $driver]} {
    return 0
  }
  dict for {pin input} [dict get $inputs $driver] {
    if {[fanin_reaches $input $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set tie u_ring_node.u_overflow_flag_tie
set tie_net {}
dict for {net driver} $drivers {
  if {$driver eq $tie} {
    set tie_net $net
  }
}
set registers [instances u_ring_node.snapshot_overflow_q*]
set register [lindex $registers 0]
set reaches 0
if {[llength $registers] == 1 && [dict exists $inputs $register D]} {
  set reaches [fanin_reaches [dict get $inputs $register D] $tie_net 4]
}
set tie_ok [expr {[dict exists $masters $tie] && [dict get $masters $tie] eq "TIELOx1_ASAP7_75t_R" && $tie_net ne ""}]
report overflow-tie [expr {$tie_ok && $reaches}] "$tie [expr {$tie_ok ? "drives $tie_net" : "missing or not TIELOx1"}], [expr {$reaches ? "reaches" : "does not reach"}] the D pin of [expr {[llength $registers] == 1 ? $register : "one register"}]"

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
