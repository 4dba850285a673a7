# =============================================================================
# clock_tree.tcl  Clock insertion delay and skew at one corner
# =============================================================================

set check_name "clock check"
source [file join [file dirname [info script]] layout_common.tcl]

set corner $::env(CHECK_CORNER)
set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
puts "clock check at corner $corner on $odb_file"

# Registers on port paths stay within 5% of the period or 30 ps of the mean
# arrival, whichever is wider (the sign-off rule for ASAP7).
set port_share 0.05
set port_floor 30.0

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# One corner is loaded at a time, so that no arrival mixes the two.
switch -- $corner {
  slow { set corner_libs $lib_files }
  fast { set corner_libs $fast_lib_files }
  default { give_up inputs "unknown corner $corner" }
}
foreach path [list $odb_file $sdc_file {*}$corner_libs] {
  if {![file isfile $path]} {
    give_up inputs "$path is missing, so the clock tree cannot be judged"
  }
}
if {[catch {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics from $::env(CHECK_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
} message]} {
  give_up inputs "could not load the design: $message"
}

# Latency midway between the early and the late arrival, in ps.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $values 0] [lindex $values end] $mean]
}

# -----------------------------------------------------------------------------
# Insertion delay and skew of each clock
# -----------------------------------------------------------------------------

# Macros and clock gates are no sinks of the register tree.
set mean_of [dict create]
set clock_of [dict create]
set period_of [dict create]
foreach clock_name {clk ring_clk} {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  dict set period_of $clock_name $period
  set values {}
  set missing 0
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref_name [get_property $cell ref_name]
    if {$ref_name eq $sram_master || [string match ICG* $ref_name]} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      incr missing
      continue
    }
    lappend values $value
    dict set clock_of [get_full_name $pin] $clock_name
  }
  if {[llength $values] == 0} {
    give_up "insertion $clock_name" "no register clock pin has an arrival"
  }
  lassign [summary $values] low high mean
  dict set mean_of $clock_name $mean
  verdict "insertion $clock_name" [expr {$missing == 0 && $high > 1.0}] \
    [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d without arrival%s" \
      $corner [llength $values] $low $high $mean [expr {$high - $low}] $missing \
      [expr {$high > 1.0 ? "" : ", no tree"}]]
}

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------

proc clock_pins_of {pins} {
  set clock_pins [dict create]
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

set interfaces {
  s_vox  {s_vox_tvalid s_vox_tdata[*] s_vox_tkeep[*] s_vox_tlast} {s_vox_tready}
  m_map  {m_map_tready}                                            {m_map_tvalid m_map_tdata[*] m_map_tkeep[*] m_map_tlast}
  ring   {ring_in_valid ring_in_data[*]}                            {ring_out_valid ring_out_data[*]}
}
foreach {interface inputs outputs} $interfaces {
  set pins [clock_pins_of [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only] \
    [get_fanin -to [get_ports $outputs] -startpoints_only]]]
  set worst 0.0
  set worst_pin ""
  set counted 0
  set faults {}
  set values {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $clock_of $name]} {
      lappend faults "$name on no register tree"
      continue
    }
    set clock_name [dict get $clock_of $name]
    set bound [expr {max($port_share * [dict get $period_of $clock_name], $port_floor)}]
    set value [latency $pin]
    set offset [expr {$value - [dict get $mean_of $clock_name]}]
    lappend values $value
    incr counted
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
    if {abs($offset) > $bound} {
      lappend faults [format "%s %+.1f ps" $name $offset]
    }
  }
  if {$counted == 0} {
    verdict "ports $interface" 0 "$corner: no register found on the port paths"
    continue
  }
  lassign [summary $values] low high mean
  verdict "ports $interface" [expr {[llength $faults] == 0}] \
    [format "%s: %d registers, insertion %.1f to %.1f ps, worst %+.1f ps from the clock's mean (%s), bound %.1f ps; %d beyond %s" \
      $corner $counted $low $high $worst $worst_pin $bound [llength $faults] [lrange $faults 0 2]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

set values {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == $sram_clock_pin"] {
  set value [latency $pin]
  if {$value ne ""} {
    lappend values $value
  }
}
if {[llength $values] == 0} {
  verdict "sram clocks" 0 "$corner: no SRAM clock pin has an arrival"
} else {
  lassign [summary $values] low high mean
  verdict "sram clocks" [expr {[llength $values] == $sram_count}] \
    [format "%s: %d SRAMs, insertion %.1f to %.1f ps, %+.1f to %+.1f ps from the clk registers' mean" \
      $corner [llength $values] $low $high [expr {$low - [dict get $mean_of clk]}] [expr {$high - [dict get $mean_of clk]}]]
}

finish
