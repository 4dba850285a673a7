# =============================================================================
# grt.tcl  Global route, timing repair on routed estimates
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set cts_odb $layout_dir/4_cts.odb
check_record $layout_dir/4_cts.record [list $netlist $sdc_file $cts_odb]

read_corner_libraries
read_db $cts_odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set stage_start [clock seconds]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set start [clock seconds]
global_route -congestion_report_file $layout_dir/5_1_grt_congestion.rpt -verbose
puts "grt: first global route took [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack "grt before repair"

set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_options {}
if {$hold_setup_margin ne ""} {
  lappend hold_options -setup_margin $hold_setup_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $layout_dir/5_1_grt_congestion.rpt
puts "grt: repair and incremental route took [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack "grt"
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
set report_file $layout_dir/5_1_grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_file
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

puts "grt: [llength [$block getInsts]] instances"
puts "grt: stage took [expr {[clock seconds] - $stage_start}] s"
set odb_file $layout_dir/5_1_grt.odb
write_db $odb_file
write_record $layout_dir/5_1_grt.record [concat [corner_entries] \
  [list [list record $layout_dir/4_cts.record] [list odb $odb_file]]]
exit
