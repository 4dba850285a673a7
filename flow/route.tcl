# =============================================================================
# route.tcl  Fill, detailed route and routing checks
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set grt_odb $layout_dir/5_1_grt.odb
check_record $layout_dir/5_1_grt.record [list $netlist $sdc_file $grt_odb]

read_corner_libraries
read_db $grt_odb
set ::clock_tree_built 1
read_flow_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_start [clock seconds]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every row is filled before routing, so the router sees the decaps' metal and
# every n-well reaches a tap.
filler_placement $fill_masters
global_connect
check_placement -verbose
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill_count
  }
}
puts "route: $fill_count fill and decap cells"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set drc_file $layout_dir/5_2_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_file -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $violations router violations"
if {$violations > 0} {
  write_db $layout_dir/5_2_route_failed.odb
  error "route: $violations violations left, see $drc_file and 5_2_route_failed.odb"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_wire_length -summary -detailed_route
puts "route: [llength [$block getInsts]] instances"
puts "route: stage took [expr {[clock seconds] - $stage_start}] s"

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set odb_file $layout_dir/5_2_route.odb
write_db $odb_file
write_record $layout_dir/5_2_route.record [concat [corner_entries] \
  [list [list record $layout_dir/5_1_grt.record] [list odb $odb_file]]]
exit
