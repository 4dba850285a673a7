# =============================================================================
# synth.tcl  Synthesis of kmb with gatesyn
# =============================================================================

set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macro comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin and the flow adds the scan flops itself. Clock gates
# are instantiated in the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Registers keep their names and stored values for the equivalence check, and
# constant or equal ones stay so that the release-B1 hooks survive.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

read_rtl -top kmb -parameter NUM_CONTEXTS=$::env(NUM_CONTEXTS) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Case analysis cuts paths here but is not carried through logic, so the
# reset bypass of test_mode would put the reset pins on every flop's data
# path within the functional bound, and the clock would be relaxed for them.
# Synthesis leaves the reset pins untimed. They reach only the reset
# synchronizers in functional mode, and the layout flow and sign-off time them
# with the case analysis applied.
set_false_path -from [get_ports {rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Kept cells and nets
# -----------------------------------------------------------------------------

# A pattern with a path names one place, a plain name every level.
proc keep_objects {kind patterns} {
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      set found [get_$kind $pattern]
    } else {
      set found [get_$kind -hierarchical $pattern]
    }
    if {![llength $found]} {
      error "no $kind matches $pattern"
    }
    set_dont_touch $found
  }
}

# instantiated clock gates, including any held open
keep_objects cells $::env(SYNTH_KEEP_CELLS)

# release-B1 hooks
keep_objects cells $::env(SYNTH_HOOK_CELLS)
keep_objects nets  $::env(SYNTH_HOOK_NETS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
report_results

write_netlist -flat -paths $out_dir/kmb.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------

proc figure {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# Units are the instances named u_* below the top, with generate indexes
# dropped, so that the copies of one unit add up.
set netlist [open $out_dir/kmb.v r]
set counts [dict create]
set copies [dict create]
set areas [dict create]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> ref name]} {
    continue
  }
  if {![dict exists $areas $ref]} {
    set lib_cell [lindex [get_lib_cells */$ref] 0]
    if {$lib_cell eq ""} {
      error "cell $ref of $name is in no library"
    }
    dict set areas $ref [get_property $lib_cell area]
  }
  set path {}
  set unit kmb
  foreach part [split $name .] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [regsub -all {\[[0-9]+\]} [join $path .] {}]
      dict set copies $unit [join $path .] 1
      break
    }
  }
  set kind [expr {[string match fakeram* $ref] ? "sram" : [string match *_SL $ref] ? "slvt" : "cell"}]
  dict incr counts "$unit $kind"
  dict incr counts "total $kind"
  dict set counts "$unit area_$kind" [expr {[figure $counts "$unit area_$kind"] + [dict get $areas $ref]}]
  dict set counts "total area_$kind" [expr {[figure $counts "total area_$kind"] + [dict get $areas $ref]}]
}
close $netlist

set report [open $out_dir/cells_by_unit.txt w]
puts $report "# Synthesized cells of kmb by unit, NUM_CONTEXTS=$::env(NUM_CONTEXTS), from build/synth/kmb.v"
puts $report "# The run's inputs and netlist are listed with their checksums in build/synth/synth.record"
puts $report "# Cells are standard cells (SLVT included), SRAMs are counted apart; areas in um2"
puts $report [format "%-32s %9s %9s %9s %11s %11s" unit instances cells slvt cell_area sram_area]
set units [lsort [lmap key [dict keys $counts] { lindex $key 0 }]]
foreach unit [lsort -unique $units] {
  if {$unit eq "total"} {
    continue
  }
  set count [expr {[dict exists $copies $unit] ? [dict size [dict get $copies $unit]] : 1}]
  set cells [expr {[figure $counts "$unit cell"] + [figure $counts "$unit slvt"]}]
  set area [expr {[figure $counts "$unit area_cell"] + [figure $counts "$unit area_slvt"]}]
  puts $report [format "%-32s %9d %9d %9d %11.1f %11.1f" $unit $count $cells [figure $counts "$unit slvt"] $area [figure $counts "$unit area_sram"]]
}
set cells [expr {[figure $counts "total cell"] + [figure $counts "total slvt"]}]
set slvt [figure $counts "total slvt"]
set area [expr {[figure $counts "total area_cell"] + [figure $counts "total area_slvt"]}]
puts $report [format "%-32s %9s %9d %9d %11.1f %11.1f" total - $cells $slvt $area [figure $counts "total area_sram"]]
puts $report [format "srams %d" [figure $counts "total sram"]]
puts $report [format "slvt_share %.1f%%" [expr {100.0 * $slvt / $cells}]]
close $report
