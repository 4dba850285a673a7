# =============================================================================
# views.tcl  Hand-off constraints, abstract and timing models
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set step $::env(VIEW_STEP)
set mode $::env(VIEW_MODE)
if {$step ni {constraints model}} {
  error "views: VIEW_STEP is $step, where constraints or model was due"
}
if {$mode ni {func shift}} {
  error "views: VIEW_MODE is $mode, where func or shift was due"
}
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work
file mkdir $work_dir

set final_odb  $layout_dir/6_final.odb
set final_spef $layout_dir/6_final.spef
check_record $layout_dir/6_final.record [list $final_odb $final_spef]

# A revision's own constraints carry a suffix, such as _c0.
set sdc_suffix  [expr {[info exists ::env(VIEW_SDC_SUFFIX)] ? $::env(VIEW_SDC_SUFFIX) : ""}]
set mode_sdc    constraints/$mode$sdc_suffix.sdc
set handoff_sdc $views_dir/${design_top}_$mode.sdc

# The SRAM's typical view serves every corner.
proc corner_libraries {corner} {
  set found {}
  foreach lib $::lib_files {
    set corner_lib [string map [list _SS_ _${corner}_] $lib]
    if {![file isfile $corner_lib]} {
      error "views: $corner_lib is missing"
    }
    lappend found $corner_lib
  }
  return $found
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave every gated register of the shift mode out of the
# port budgets and the timing model. The test enable pins are freed, so the
# gated clocks reach their registers as they do in silicon, in any timer.
proc free_clock_gates {} {
  set test_enables [get_pins *u_icg/SE]
  if {[llength $test_enables] == 0} {
    error "views: no clock gate test enable found"
  }
  set_case_analysis 0 $test_enables
  return $test_enables
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# All three corners are loaded, so each port delay's reference register is the
# one nearest the mean clock arrival at all of them. The written file holds the
# mode's constraints with plain numbers and no sourced procedure.
if {$step eq "constraints"} {
  set entries {}
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
      lappend entries [list lib $lib]
    }
  }
  read_db $final_odb
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    set test_enables [free_clock_gates]
  }
  read_sdc_strict $mode_sdc
  source $platform_dir/setRC.tcl
  foreach corner {SS TT FF} {
    read_spef -corner $corner $final_spef
  }

  # Only the mode's own constraints go into the hand-off file.
  if {$mode eq "shift"} {
    unset_case_analysis $test_enables
  }
  set written_sdc $work_dir/${design_top}_${mode}_written.sdc
  write_sdc -digits 4 $written_sdc

  # With several corners loaded, the writer names the slow library in every
  # driving cell, which would put the slow BUFx2 into the fast corner's timing.
  # The library is taken out, so each corner's own BUFx2 drives the inputs.
  set written_channel [open $written_sdc r]
  set handoff_channel [open $handoff_sdc w]
  set unnamed 0
  while {[gets $written_channel line] >= 0} {
    if {[string match "# libraries:*" $line]} {
      continue
    }
    if {[string match "set_driving_cell *" $line]} {
      incr unnamed [regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line]
    }
    puts $handoff_channel $line
  }
  close $written_channel
  close $handoff_channel
  puts "views: wrote $handoff_sdc, the library taken out of $unnamed driving cells"
  set outputs [list [list sdc $handoff_sdc]]

  # The abstract does not depend on the mode. Every routing layer is blocked
  # over the die, and the pins are opened afterwards. The second abstract holds
  # the block's metal as it is, for the opening and its check.
  if {$mode eq "func"} {
    set blocked_lef $work_dir/${design_top}_blocked.lef
    write_abstract_lef -bloat_occupied_layers $blocked_lef
    set shapes_lef $work_dir/${design_top}_shapes.lef
    write_abstract_lef -bloat_factor 0 $shapes_lef
    puts "views: wrote $blocked_lef and $shapes_lef"
    lappend outputs [list lef $blocked_lef] [list lef $shapes_lef]
  }

  set record [list [list record $layout_dir/6_final.record] [list odb $final_odb] \
    [list spef $final_spef] [list sdc $mode_sdc]]
  write_record $work_dir/${design_top}_$mode.record [concat $record $entries $outputs]
  exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "views: VIEW_CORNER is $corner, where SS, TT or FF was due"
}

# The model is timed from the hand-off constraints less their driving cells.
# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps), and a parent times the ports with its own drivers.
set model_sdc $work_dir/${design_top}_${mode}_model.sdc
set source_channel [open $handoff_sdc r]
set model_channel [open $model_sdc w]
set dropped 0
while {[gets $source_channel line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $model_channel $line
}
close $source_channel
close $model_channel
puts "views: $model_sdc without $dropped driving cells"

# Only this corner's libraries are loaded: with several corners in one run,
# every model gets the slow clock-to-output.
set corner_libs [corner_libraries $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $final_odb
read_sdc_strict $model_sdc
if {$mode eq "shift"} {
  free_clock_gates
}
source $platform_dir/setRC.tcl
read_spef $final_spef

report_worst_slack -max
report_worst_slack -min

set lib_file $views_dir/${design_top}_${mode}_$corner.lib
write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $lib_file
puts "views: wrote $lib_file"

set entries [list [list record $layout_dir/6_final.record] [list odb $final_odb] \
  [list spef $final_spef] [list sdc $handoff_sdc] [list sdc $model_sdc]]
foreach lib $corner_libs {
  lappend entries [list lib $lib]
}
lappend entries [list lib $lib_file]
write_record $work_dir/${design_top}_${mode}_$corner.record $entries
exit
