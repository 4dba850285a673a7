# =============================================================================
# vt_bad_input.tcl  Netlist with RVT cells renamed to SLVT
# =============================================================================

set check_name "Vt bad input"
source [file join [file dirname [info script]] layout_common.tcl]
set block [read_layout $::env(CHECK_DEF)]

# Every other RVT logic cell becomes its SLVT twin, which takes the SLVT
# share well past the limit.
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || ![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} {
    continue
  }
  if {[incr index] % 2 == 0} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "bad input: $swapped RVT cells renamed to SLVT"
write_verilog $::env(BAD_NETLIST)
