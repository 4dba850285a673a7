# =============================================================================
# common.tcl  Records, strict constraint reading and library loading
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set netlist    $::env(NETLIST)
set sdc_file   $::env(SDC_FUNC)
file mkdir $layout_dir

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

proc file_sha256 {path} {
  if {![file isfile $path]} {
    error "record: $path is missing"
  }
  return [lindex [exec sha256sum $path] 0]
}

proc read_record {path} {
  if {![file isfile $path]} {
    error "record: $path is missing, so its inputs cannot be trusted"
  }
  set entries {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      close $channel
      error "record: $path has an unparsed line: $line"
    }
    lappend entries $line
  }
  close $channel
  return $entries
}

# Every file of the previous record must be unchanged, and the files that this
# stage names as required must be in it.
proc check_record {path required} {
  set entries [read_record $path]
  set listed {}
  foreach entry $entries {
    lassign $entry kind sum file
    lappend listed [file normalize $file]
    if {![file isfile $file]} {
      error "record: $file of $path is missing"
    }
    set now [file_sha256 $file]
    if {$now ne $sum} {
      error "record: $file ($kind) has changed since $path was written (recorded $sum, now $now)"
    }
  }
  foreach file $required {
    if {[lsearch -exact $listed [file normalize $file]] < 0} {
      error "record: $file is not among the inputs recorded in $path"
    }
  }
  puts "record: $path agrees ([llength $entries] files)"
}

proc write_record {path entries} {
  set channel [open $path w]
  foreach entry $entries {
    lassign $entry kind file
    puts $channel [format "%-8s %s %s" $kind [file_sha256 $file] $file]
  }
  close $channel
  puts "record: wrote $path"
}

proc input_entries {} {
  set entries [list [list netlist $::netlist] [list sdc $::sdc_file] [list lef $::tech_lef]]
  foreach lef [concat $::cell_lefs [list $::sram_lef]] {
    lappend entries [list lef $lef]
  }
  foreach lib $::lib_files {
    lappend entries [list lib $lib]
  }
  return $entries
}

# -----------------------------------------------------------------------------
# Libraries and constraints
# -----------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
}

# A constraint whose object list comes back empty is an error here, not a
# warning, so a renamed port or pin stops the flow.
proc read_sdc_strict {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $path: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|does nothing|matches nothing|no objects).*$} $log]
  if {[llength $misses] > 0} {
    error "constraints: [llength $misses] constraints of $path match nothing:\n[join $misses \n]"
  }
}

# Asynchronous inputs are bounded by set_max_delay in place of an input delay,
# so that check is left out here.
proc check_setup_strict {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^Warning:.*$} $log]
  if {[llength $warnings] > 0} {
    error "constraints: check_setup found gaps:\n[join $warnings \n]"
  }
  puts "constraints: check_setup clean"
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner fast $lib
  }
}

proc corner_entries {} {
  set entries [input_entries]
  foreach lib $::fast_lib_files {
    if {[lsearch -exact $::lib_files $lib] < 0} {
      lappend entries [list lib $lib]
    }
  }
  return $entries
}

# Scan enable is left free after the clock tree, so that the shift paths
# between neighbouring scan flops get hold repair too. Sign-off holds it in
# each mode.
proc read_flow_sdc {path} {
  read_sdc_strict $path
  unset_case_analysis [get_ports scan_en]
}

# Worst setup and hold slack, and setup TNS, of each corner.
proc report_corner_slack {stage} {
  set lines {}
  foreach corner $::corners {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "$stage: no $delay path at corner $corner"
      }
      set path [lindex $paths 0]
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set line [format "%s: %-4s %-5s WNS %8s ps  %s -> %s" $stage $corner $check \
        [sta::format_time [$path slack] 1] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
      puts $line
      lappend lines $line
    }
  }
  puts "$stage: TNS setup [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold [sta::format_time [sta::total_negative_slack_cmd min] 1] ps (all corners)"
  return $lines
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

proc clock_pins_of {pins} {
  set clock_pins {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == true"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

proc on_clock {pins clock_name} {
  set found {}
  foreach pin $pins {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_name] >= 0} {
      lappend found $pin
    }
  }
  return $found
}

# Late arrivals, which the slow corner sets.
proc arrival_spread {stage name pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "$stage: no clock arrival at the $name"
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "%s: %-30s %5d clock pins  insertion %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
    $stage $name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Registers on clocked port paths, all registers and the SRAMs, by clock.
proc report_clock_arrivals {stage} {
  set clocked_inputs [get_ports {s_vox_* m_map_tready ring_in_* scan_in*}]
  set input_registers [clock_pins_of [get_fanout -from $clocked_inputs -endpoints_only]]
  set output_registers [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only]]
  set all_registers [get_pins -hierarchical -filter "is_register_clock == true" *]
  foreach clock_name {clk ring_clk} {
    arrival_spread $stage "$clock_name input registers" [on_clock $input_registers $clock_name]
    arrival_spread $stage "$clock_name output registers" [on_clock $output_registers $clock_name]
    arrival_spread $stage "$clock_name all registers" [on_clock $all_registers $clock_name]
  }
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] \
    -filter "name == $::sram_clock_pin"]
  arrival_spread $stage "SRAMs" $sram_clock_pins
  foreach pin $sram_clock_pins {
    puts [format "%s: %-40s clock arrival %6.1f ps" $stage [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
