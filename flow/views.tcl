# =============================================================================
# views.tcl  Abstract LEF and timing model of one corner
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER is $corner, where SS, TT or FF was due"
}
set views_sdc $::env(VIEWS_SDC)
set views_dir $layout_dir/views
file mkdir $views_dir

set final_odb  $layout_dir/6_final.odb
set final_spef $layout_dir/6_final.spef
check_record $layout_dir/6_final.record [list $final_odb $final_spef]

# The SRAM's typical view serves every corner.
set corner_libs {}
foreach lib $lib_files {
  set corner_lib [string map [list _SS_ _${corner}_] $lib]
  if {![file isfile $corner_lib]} {
    error "views: $corner_lib is missing"
  }
  lappend corner_libs $corner_lib
}

# Only this corner's libraries are loaded: with several corners in the
# session, every view gets the slow clock-to-output.
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $final_odb
set ::clock_tree_built 1
read_sdc_strict $views_sdc
source $platform_dir/setRC.tcl
read_spef $final_spef

report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

set lib_file $views_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file
puts "views: wrote $lib_file"

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The abstract does not depend on the corner, so the SS session writes it.
# Every routing layer is blocked over the die apart from the pins.
set outputs [list [list lib $lib_file]]
if {$corner eq "SS"} {
  set lef_file $views_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "views: wrote $lef_file"
  lappend outputs [list lef $lef_file]
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set entries [list [list record $layout_dir/6_final.record] [list odb $final_odb] \
  [list spef $final_spef] [list sdc $views_sdc]]
foreach lib $corner_libs {
  lappend entries [list lib $lib]
}
write_record $views_dir/${design_top}_$corner.record [concat $entries $outputs]
exit
