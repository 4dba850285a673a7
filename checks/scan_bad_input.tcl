# =============================================================================
# scan_bad_input.tcl  Placed design with one scan input re-wired
# =============================================================================

set check_name "scan bad input"
source [file join [file dirname [info script]] layout_common.tcl]
set block [read_layout $::env(CHECK_DEF)]

proc previous_flop {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "pin" || [[$driver getMTerm] getName] ne "QN" ||
      ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# The first flop whose SI comes straight from a flop that itself follows a
# flop takes its SI from the earlier one, so the flop between drops out.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set skipped [previous_flop $inst]
  if {$skipped eq ""} {
    continue
  }
  set earlier [previous_flop $skipped]
  if {$earlier eq ""} {
    continue
  }
  set si [$inst findITerm SI]
  $si disconnect
  $si connect [[$earlier findITerm QN] getNet]
  puts "bad input: SI of [$inst getName] re-wired to QN of [$earlier getName], so [$skipped getName] is off its chain"
  write_def $::env(BAD_DEF)
  write_verilog $::env(BAD_NETLIST)
  exit 0
}
puts "bad input: no flop follows two flops directly"
exit 1
