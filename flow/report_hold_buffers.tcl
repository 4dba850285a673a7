# =============================================================================
# report_hold_buffers.tcl  Hold buffers by endpoint class and clock tree
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set odb_file $::env(HOLD_ODB)
set sdc_file $::env(HOLD_SDC)
set list_file $::env(HOLD_LIST)
puts "hold buffers of $odb_file"

# -----------------------------------------------------------------------------
# Design at the fast corner
# -----------------------------------------------------------------------------

# Hold binds at the fast corner, and one corner alone keeps arrivals unmixed.
foreach lib $fast_lib_files {
  read_liberty $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
puts "parasitics from $parasitics"

set block [ord::get_db_block]

# buffers of an earlier stage, one name a line
set earlier [dict create]
if {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""} {
  set channel [open $::env(HOLD_EARLIER) r]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set earlier $name 1
    }
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Hold buffers and their endpoints
# -----------------------------------------------------------------------------

# The repair names its buffers holdN and builds them from HB cells.
proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] &&
                [string match HB* [[$inst getMaster] getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}

# A string starts at a hold buffer driven by anything else. Its endpoints are
# the pins past its last buffer, through plain buffers and inverters too.
set strings [dict create]
foreach inst $buffers {
  set driver [driver_of [[input_of $inst] getNet]]
  if {$driver ne "" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  set members {}
  set endpoints {}
  set queue [list $inst]
  set passes {}
  while {[llength $queue] + [llength $passes] > 0} {
    if {[llength $queue] > 0} {
      set queue [lassign $queue current]
      lappend members $current
    } else {
      set passes [lassign $passes current]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set out_net [$iterm getNet]
      foreach load [$out_net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[is_hold_buffer $load_inst]} {
          # past a plain buffer, a hold buffer starts a string of its own
          if {[lsearch -exact $members $current] >= 0} {
            lappend queue $load_inst
          }
        } elseif {[regexp {^(BUF|HB|INV)} [[$load_inst getMaster] getName]]} {
          lappend passes $load_inst
        } else {
          lappend endpoints [list pin $load]
        }
      }
      foreach bterm [$out_net getBTerms] {
        lappend endpoints [list port $bterm]
      }
    }
  }
  dict set strings [$inst getName] [list $members $endpoints]
}

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------

proc endpoint_class {endpoint} {
  lassign $endpoint kind object
  if {$kind eq "port"} {
    return "output port"
  }
  set master [[$object getInst] getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master getName] eq $::sram_master} {
    return "SRAM pin"
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan input SI" : "flop data $pin"}]
  }
  return "logic gate input"
}

proc count_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set classes {"scan input SI" "flop data D" "SRAM pin" "output port" "logic gate input" "mixed"}
set by_class [dict create]
set added 0
set channel [open $list_file w]
dict for {first entry} $strings {
  lassign $entry members endpoints
  set fresh 0
  foreach member $members {
    puts $channel [$member getName]
    if {![dict exists $earlier [$member getName]]} {
      incr fresh
    }
  }
  incr added $fresh
  set kinds [lsort -unique [lmap endpoint $endpoints {endpoint_class $endpoint}]]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  if {$class ni $classes} {
    lappend classes $class
  }
  dict incr by_class "$class strings"
  dict incr by_class "$class buffers" [llength $members]
  dict incr by_class "$class new" $fresh
}
close $channel

puts [format "hold: %d hold buffers in %d strings, %d not in the earlier list" \
  [llength $buffers] [dict size $strings] $added]
puts [format "hold: %-24s %8s %8s %8s" "endpoint class" strings buffers new]
foreach class $classes {
  puts [format "hold: %-24s %8d %8d %8d" $class [count_of $by_class "$class strings"] \
    [count_of $by_class "$class buffers"] [count_of $by_class "$class new"]]
}

# -----------------------------------------------------------------------------
# Scan links by clock tree relation and skew
# -----------------------------------------------------------------------------

# Clock cells from the port to a flop, root first
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[input_of $cell] getNet]
    }
  }
  return $path
}

proc clock_latency {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc skew_bin {skew} {
  foreach {limit label} {-10 "below -10" -2 "-10 to -2" 2 "-2 to 2" 10 "2 to 10" 20 "10 to 20"} {
    if {$skew < $limit} {
      return $label
    }
  }
  return "20 or more"
}

# Each SI is traced back through repeaters to the QN that launches it.
set by_link [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set hold_count 0
  set launch ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match SDFH* [[$driver_inst getMaster] getName]]} {
      set launch $driver_inst
      break
    }
    if {[is_hold_buffer $driver_inst]} {
      incr hold_count
    }
    set net [[input_of $driver_inst] getNet]
  }
  if {$launch eq ""} {
    dict incr by_link "from a port links"
    dict incr by_link "from a port buffered" [expr {$hold_count > 0}]
    dict incr by_link "from a port buffers" $hold_count
    continue
  }
  # clock cells of the capture path below the last one common to both
  set launch_path [clock_path $launch]
  set capture_path [clock_path $inst]
  set common 0
  while {$common < [llength $launch_path] && $common < [llength $capture_path] &&
         [lindex $launch_path $common] eq [lindex $capture_path $common]} {
    incr common
  }
  set apart [expr {[llength $capture_path] - $common}]
  set relation [lindex {"same leaf" "sibling leaves" "2 levels apart" "3 levels apart"} $apart]
  if {$relation eq ""} {
    set relation "4 or more apart"
  }
  set bin "skew [skew_bin [expr {[clock_latency $inst] - [clock_latency $launch]}]]"
  foreach key [list $relation $bin] {
    dict incr by_link "$key links"
    dict incr by_link "$key buffered" [expr {$hold_count > 0}]
    dict incr by_link "$key buffers" $hold_count
  }
}

puts [format "hold: %-24s %8s %8s %8s" "scan link" links buffered buffers]
foreach key {"same leaf" "sibling leaves" "2 levels apart" "3 levels apart" "4 or more apart" "from a port"
             "skew below -10" "skew -10 to -2" "skew -2 to 2" "skew 2 to 10" "skew 10 to 20" "skew 20 or more"} {
  puts [format "hold: %-24s %8d %8d %8d" $key [count_of $by_link "$key links"] \
    [count_of $by_link "$key buffered"] [count_of $by_link "$key buffers"]]
}

# -----------------------------------------------------------------------------
# Hold slack of every endpoint
# -----------------------------------------------------------------------------

if {[info exists ::env(HOLD_SLACKS)] && $::env(HOLD_SLACKS) ne ""} {
  set channel [open $::env(HOLD_SLACKS) w]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%s %s %s" [get_full_name [$path endpoint]] \
      [sta::format_time [$path slack] 2] [get_full_name [$path startpoint]]]
  }
  close $channel
  puts "hold: endpoint slacks in $::env(HOLD_SLACKS)"
}
exit
