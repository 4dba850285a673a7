# =============================================================================
# pdn.tcl  Rails, straps, SRAM grid and supply pins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set floorplan_odb $layout_dir/1_floorplan.odb
check_record $layout_dir/1_floorplan.record [list $netlist $sdc_file $floorplan_odb]

read_libraries
read_db $floorplan_odb

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails follow the rows, which stop short of the keep-out, so it gets none.
# M7 straps are the block's supply pins, where the accelerator's grid lands.
# M5 straps stop at the core, clear of the M5 signal pins on the top and
# bottom edges.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand too close for the kit's spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# M5 straps cross the SRAMs' horizontal M4 supply bars.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $layout_dir/2_pdn_$net_name.rpt
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "pdn: [llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set odb_file $layout_dir/2_pdn.odb
set def_file $layout_dir/2_pdn.def
write_db  $odb_file
write_def $def_file
write_record $layout_dir/2_pdn.record [concat [input_entries] \
  [list [list record $layout_dir/1_floorplan.record] [list odb $odb_file] [list def $def_file]]]
exit
