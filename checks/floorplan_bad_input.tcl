# =============================================================================
# floorplan_bad_input.tcl  Placed layout with a moved pin and a keep-out cell
# =============================================================================

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# map output pin moved to the west edge
set bterm [$block findBTerm m_map_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set width [$box getDX]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] / 2}] [expr {[$die xMin] + $width}] [expr {[$die yMax] / 2 + $height}]
$bpin setPlacementStatus PLACED

# one inverter moved into the keep-out
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 15 * $units}] [expr {round(10.26 * $units)}]
    puts "bad input: [$inst getName] moved into the keep-out, m_map_tvalid moved to the west edge"
    break
  }
}

write_def $::env(BAD_DEF)
