# =============================================================================
# eco_finish.tcl  Routing, checks and outputs of a metal-only ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# dont_touch again
foreach object [concat $used $held] {
  $object setDoNotTouch 1
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental

# Antennas are mended with metal alone, because a diode or repeater would be a
# new cell.
set drc_file $layout_dir/6_final_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_file -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# violations left
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations router violations"
if {$violations > 0} {
  write_db $layout_dir/6_final_failed.odb
  error "eco: $violations violations left, see $drc_file and 6_final_failed.odb"
}

# every touched net wired
set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] touched nets have no wire: $unrouted"
}

# -----------------------------------------------------------------------------
# Cells against the base release
# -----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}
if {[llength $changed] > 0} {
  error "eco: cells differ from the base release: [lrange $changed 0 9]"
}
puts "eco: [dict size $start_cells] cells, each with the base release's master and place"

# -----------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# -----------------------------------------------------------------------------

set odb_file     $layout_dir/6_final.odb
set def_file     $layout_dir/6_final.def
set verilog_file $layout_dir/6_final.v
write_db  $odb_file
write_def $def_file
write_verilog -remove_cells $fill_masters $verilog_file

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
report_corner_slack "eco"
report_check_types -max_slew -max_capacitance -violators
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $load_violations capacitance violations"
if {$slew_violations + $load_violations > 0} {
  error "eco: the changed nets break the slew or load limits"
}

# Changed paths: into and out of each spare used
set report_file $layout_dir/6_final_eco_timing.rpt
set channel [open $report_file w]
close $channel
foreach inst $used {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set through [list -to [sta::find_pin $name/D]]
    set from [list -from [sta::find_pin $name/CLK]]
  } else {
    set output [sta::find_pin $name/Y]
    set through [list -through $output]
    set from [list -through $output]
  }
  set figures {}
  foreach {corner delay pins} [list slow max $through fast min $through slow max $from fast min $from] {
    set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$pins -group_path_count 1 -sort_by_slack]
    lappend figures [expr {[llength $paths] ? [sta::format_time [[lindex $paths 0] slack] 1] : "none"}]
    report_checks -path_delay $delay -scenes $corner {*}$pins -fields {slew cap fanout} -digits 1 >> $report_file
  }
  lassign $figures setup_in hold_in setup_out hold_out
  puts [format "eco: timing %-26s %-30s setup %8s / %8s ps  hold %8s / %8s ps (in / out)" \
    $name [dict get $spare_change $inst] $setup_in $setup_out $hold_in $hold_out]
  dict set spare_slack $inst $figures
}

# -----------------------------------------------------------------------------
# Spare table and record
# -----------------------------------------------------------------------------

set spares_file $layout_dir/eco_spares.tsv
set channel [open $spares_file w]
puts $channel [join {spare group master change nets distance_um setup_in_ps hold_in_ps setup_out_ps hold_out_ps} \t]
foreach inst $used {
  regexp {^spare_g([0-9]+)_} [$inst getName] -> group
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $channel [join [concat [list [$inst getName] g$group [[$inst getMaster] getName] [dict get $spare_change $inst] \
    [join $nets " "] [format %.1f [dict get $spare_distance $inst]]] [dict get $spare_slack $inst]] \t]
}
close $channel
puts "eco: [llength $used] spare cells used, table in $spares_file"

puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
write_record $layout_dir/6_final.record [concat [corner_entries] \
  [list [list record $base_record] [list record $synth_record] [list odb $odb_file] [list def $def_file] \
        [list netlist $verilog_file] [list gds $gds_file] [list spef $spef_file] [list table $spares_file]]]
exit
