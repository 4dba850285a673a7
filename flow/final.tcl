# =============================================================================
# final.tcl  Final database, DEF, netlist, GDS and extracted timing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set route_odb $layout_dir/5_2_route.odb
check_record $layout_dir/5_2_route.record [list $netlist $sdc_file $route_odb]

read_corner_libraries
read_db $route_odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_start [clock seconds]

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
set odb_file     $layout_dir/6_final.odb
set def_file     $layout_dir/6_final.def
set verilog_file $layout_dir/6_final.v
write_db  $odb_file
write_def $def_file
write_verilog -remove_cells $fill_masters $verilog_file

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# Cells come from the kit's GDS as instances. The SRAM has no layout in the
# kit and stays an empty cell, a black box.
set gds_file $layout_dir/6_final.gds
set stream_args [list --def $def_file --tech $klayout_tech --top $design_top \
  --black-box "^$sram_master\$" --out $gds_file]
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] {
  lappend stream_args --lef $lef
}
foreach gds $cell_gds_files {
  lappend stream_args --gds $gds
}
set stream_log [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] stream_gds.py] {*}$stream_args 2>@1]
puts [lindex [split [string trim $stream_log] \n] end]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

set spef_file $layout_dir/6_final.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}

report_corner_slack "final"
report_clock_arrivals "final"
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
set report_file $layout_dir/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file

# -----------------------------------------------------------------------------
# Counts and record
# -----------------------------------------------------------------------------

set cells 0
set fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill
  } else {
    incr cells
  }
}
puts "final: $cells cells besides $fill fill and decap cells"
report_design_area
puts "final: stage took [expr {[clock seconds] - $stage_start}] s"
write_record $layout_dir/6_final.record [concat [corner_entries] \
  [list [list record $layout_dir/5_2_route.record] [list odb $odb_file] [list def $def_file] \
        [list netlist $verilog_file] [list gds $gds_file] [list spef $spef_file]]]
exit
