# =============================================================================
# supply_bad_input.tcl  Floorplan with one SRAM's supply pins unconnected
# =============================================================================

set floorplan_odb $::env(FLOORPLAN_ODB)
set bad_dir       $::env(BAD_DIR)
read_db $floorplan_odb
set block [ord::get_db_block]

# The global connections are made again for every instance but one SRAM,
# whose supply pins are then left open. The SRAMs are the only macros.
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  puts "bad input: no SRAM in $floorplan_odb"
  exit 1
}
regsub -all {[][\\.()*+?^$|{}]} [$sram getName] {\\&} escaped
clear_global_connect
add_global_connection -net VDD -inst_pattern "^(?!$escaped\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern "^(?!$escaped\$).*" -pin_pattern {^VSS$} -ground
foreach iterm [$sram getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    $iterm disconnect
  }
}
puts "bad input: supply pins of [$sram getName] left unconnected"
write_db $bad_dir/1_floorplan.odb
