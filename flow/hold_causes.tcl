# =============================================================================
# hold_causes.tcl  Hold violators of the built tree by cause
# =============================================================================

# Sourced by a scratch copy of a layout stage ahead of its repair, with the
# stage's database, corners and parasitics loaded and hold_causes_point set.

set causes_dir $::env(HOLD_CAUSES_DIR)
file mkdir $causes_dir
set block [ord::get_db_block]

proc fail {message} {
  puts "hold causes: FAIL $message"
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# -----------------------------------------------------------------------------
# Clock paths
# -----------------------------------------------------------------------------

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock cells from the port to a clock pin, root first. A gate is passed
# through its clock input.
proc clock_cells {clock_iterm} {
  set cells {}
  set net [$clock_iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [output_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set cells [linsert $cells 0 $cell]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net "NULL"
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $cells
}

proc clock_iterm_of {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq $::sram_master} {
    return [$inst findITerm $::sram_clock_pin]
  }
  foreach name {CLK clk GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

set clock_path_cache [dict create]
proc clock_path_of {inst} {
  set name [$inst getName]
  if {![dict exists $::clock_path_cache $name]} {
    set iterm [clock_iterm_of $inst]
    dict set ::clock_path_cache $name [expr {$iterm eq "NULL" ? {} : [clock_cells $iterm]}]
  }
  return [dict get $::clock_path_cache $name]
}

proc gated {path} {
  foreach cell $path {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Endpoints below the repair margin
# -----------------------------------------------------------------------------

set sram_count [llength [get_cells -filter "ref_name == $sram_master" *]]
if {$sram_count == 0} {
  fail "no instance of the SRAM master $sram_master"
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack]
if {[llength [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]] == 0} {
  fail "no hold path at all"
}

# Each violator is given one cause, in this order: a path from a port; the
# clock skew, where capture is later than launch by more than the path falls
# short of the margin, so that it would pass with the two clocks aligned;
# then the endpoint's kind.
set rows {}
foreach path_end $paths {
  set end_pin [$path_end pin]
  set start_pin [$path_end startpoint]
  set slack [picoseconds [$path_end slack]]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]

  set end_iterm [sta::sta_to_db_pin $end_pin]
  set start_iterm [expr {[get_property $start_pin is_port] ? "NULL" : [sta::sta_to_db_pin $start_pin]}]

  if {$end_iterm eq "NULL" || $end_iterm eq ""} {
    set kind "output port"
  } else {
    set end_inst [$end_iterm getInst]
    set end_master [$end_inst getMaster]
    set end_pin_name [[$end_iterm getMTerm] getName]
    if {[$end_master getName] eq $sram_master} {
      set kind "SRAM input"
    } elseif {[string match ICG* [$end_master getName]]} {
      set kind "clock gate enable"
    } elseif {$end_pin_name eq "SI"} {
      set kind "scan link"
    } elseif {[$end_master isSequential]} {
      set kind "flop data"
    } else {
      set kind "other"
    }
  }

  # The path end gives capture, pessimism removal and the skew less the
  # uncertainty, and the launch clock follows from them. The skew is that of
  # the timed clocks, with the derates on the paths' own branches.
  set capture [picoseconds [$path_end target_clk_arrival]]
  set crpr [picoseconds [$path_end check_crpr]]
  set uncertainty [expr {[picoseconds [$path_end data_required_time]] - $capture - $crpr \
                         - [picoseconds [$path_end margin]]}]
  set skew [expr {-[picoseconds [$path_end clk_skew]] - $uncertainty}]
  set launch [expr {$capture + $crpr - $skew}]

  set place "ungated leaf"
  set apart -
  if {$end_iterm ne "NULL" && $end_iterm ne ""} {
    set capture_path [clock_path_of $end_inst]
    if {[$end_master getName] eq $sram_master} {
      set place [expr {[gated $capture_path] ? "SRAM behind a gate" : "SRAM"}]
    } elseif {[gated $capture_path]} {
      set place "gated leaf"
    }
    if {$start_iterm ne "NULL"} {
      set launch_path [clock_path_of [$start_iterm getInst]]
      set common 0
      while {$common < [llength $launch_path] && $common < [llength $capture_path] &&
             [lindex $launch_path $common] eq [lindex $capture_path $common]} {
        incr common
      }
      set apart [expr {[llength $capture_path] - $common}]
    }
  }

  if {$start_iterm eq "NULL"} {
    set cause "from a port"
    set skew 0.0
  } elseif {$skew > 0.0 && $slack + $skew >= $hold_margin} {
    set cause "clock skew, $place"
  } else {
    set cause $kind
  }
  lappend rows [list $cause $kind $place $apart $slack $skew $launch $capture $crpr $start_name $end_name]
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set point $::hold_causes_point
set channel [open $causes_dir/$point.tsv w]
puts $channel [join {cause endpoint_kind capture_place levels_apart slack_ps skew_ps launch_ps capture_ps crpr_ps \
  startpoint endpoint} \t]
foreach row $rows {
  lassign $row cause kind place apart slack skew launch capture crpr start_name end_name
  puts $channel [join [list $cause $kind $place $apart [format %.2f $slack] [format %.2f $skew] \
    [format %.2f $launch] [format %.2f $capture] [format %.2f $crpr] $start_name $end_name] \t]
}
close $channel

# Count, count below 0, worst, total short of the margin, total below 0 and
# the skew taken, by key
proc tally {rows index} {
  set sums [dict create]
  foreach row $rows {
    set key [lindex $row $index]
    set slack [lindex $row 4]
    set skew [lindex $row 5]
    foreach {field value} [list count 1 negative [expr {$slack < 0.0}] short [expr {$::hold_margin - $slack}] \
                                total [expr {min($slack, 0.0)}] skew [expr {max($skew, 0.0)}]] {
      dict set sums $key $field [expr {([dict exists $sums $key $field] ? [dict get $sums $key $field] : 0) + $value}]
    }
    if {![dict exists $sums $key worst] || $slack < [dict get $sums $key worst]} {
      dict set sums $key worst $slack
    }
  }
  return $sums
}

proc print_tally {channel title sums order} {
  set line [format "hold causes: %-32s %8s %6s %8s %10s %10s %10s" $title "< margin" "< 0" "worst" "short" \
    "total < 0" "skew"]
  puts $line
  puts $channel $line
  set keys [concat [lmap key $order {expr {[dict exists $sums $key] ? $key : [continue]}}] \
                   [lmap key [lsort [dict keys $sums]] {expr {$key in $order ? [continue] : $key}}]]
  foreach key $keys {
    set line [format "hold causes: %-32s %8d %6d %8.1f %10.1f %10.1f %10.1f" $key \
      [dict get $sums $key count] [dict get $sums $key negative] [dict get $sums $key worst] \
      [dict get $sums $key short] [dict get $sums $key total] [dict get $sums $key skew]]
    puts $line
    puts $channel $line
  }
}

set channel [open $causes_dir/$point.txt w]
set heading "hold causes: $point, [llength $rows] endpoints below the $hold_margin ps margin, $sram_count SRAMs"
puts $heading
puts $channel $heading
print_tally $channel "cause" [tally $rows 0] {
  "clock skew, SRAM behind a gate" "clock skew, SRAM" "clock skew, gated leaf" "clock skew, ungated leaf"
  "scan link" "SRAM input" "flop data" "clock gate enable" "from a port" "output port" "other"}
print_tally $channel "endpoint kind" [tally $rows 1] {
  "scan link" "SRAM input" "flop data" "clock gate enable" "output port" "other"}
set skewed [lmap row $rows {expr {[string match "clock skew*" [lindex $row 0]] ? $row : [continue]}}]
print_tally $channel "clock skew, by endpoint kind" [tally $skewed 1] {
  "scan link" "SRAM input" "flop data" "clock gate enable" "output port" "other"}

# Scan links by how far up the tree their clock paths part
set links [lmap row $rows {expr {[lindex $row 1] eq "scan link" && [lindex $row 3] ne "-" ? \
  [lreplace $row 3 3 [lindex {"same leaf" "sibling leaves" "2 levels apart" "3 levels apart"} [lindex $row 3]]] : [continue]}}]
set links [lmap row $links {expr {[lindex $row 3] eq "" ? [lreplace $row 3 3 "4 or more apart"] : $row}}]
print_tally $channel "scan link, clock paths" [tally $links 3] \
  {"same leaf" "sibling leaves" "2 levels apart" "3 levels apart" "4 or more apart"}
close $channel
