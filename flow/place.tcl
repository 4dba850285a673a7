# =============================================================================
# place.tcl  Global placement, spares, scan chains, repair and legalization
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set pdn_odb $layout_dir/2_pdn.odb
check_record $layout_dir/2_pdn.record [list $netlist $sdc_file $pdn_odb]

read_libraries
read_db $pdn_odb
read_sdc_strict $sdc_file
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set start [clock seconds]
if {$place_timing} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Placement guides
# -----------------------------------------------------------------------------

# The floorplan's soft blockages guide global placement alone, and go once
# the cells are spread, so that the spare groups and the checks see only the
# keep-out's blockage.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "place: soft blockage (%.2f %.2f) (%.2f %.2f) holds %.1f um2 of cells" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $area]
  odb::dbBlockage_destroy $blockage
}

# -----------------------------------------------------------------------------
# Free area
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set blocked {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend srams [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set blocked [concat $blocked $srams]

proc is_free {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $::sram_halo && $x <= $x1 + $::sram_halo && $y >= $y0 - $::sram_halo && $y <= $y1 + $::sram_halo} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------

# One group sits in the middle of each pin channel.
set points {}
set rows [dict create]
foreach box $srams {
  dict lappend rows [lindex $box 1] $box
}
dict for {row_y boxes} $rows {
  set boxes [lsort -real -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set left  [lindex $boxes [expr {$i - 1}] 2]
    set right [lindex $boxes $i 0]
    if {$right - $left >= $channel_min} {
      lappend points [list [expr {($left + $right) / 2}] [expr {($row_y + [lindex $boxes $i 3]) / 2}]]
    }
  }
}
set channel_groups [llength $points]

# The rest stand on a grid no coarser than the pitch limit.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch_max))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch_max))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    if {[is_free $x $y]} {
      lappend points [list $x $y]
    }
  }
}

# Free area that the grid leaves beyond reach gets a group of its own. The
# margin allows for the spread of a group's cells around its point.
set reach [expr {$spare_reach - 4.0}]
proc nearest_point {x y} {
  set best 1e9
  foreach point $::points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
for {set y [expr {$core_y0 + 1}]} {$y < $core_y1} {set y [expr {$y + 2.0}]} {
  for {set x [expr {$core_x0 + 1}]} {$x < $core_x1} {set x [expr {$x + 2.0}]} {
    if {[is_free $x $y] && [nearest_point $x $y] > $reach} {
      lappend points [list $x $y]
    }
  }
}
puts "place: [llength $points] spare groups, $channel_groups of them in pin channels"

# ring-domain flops before the spares join
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [clock_source [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
    lassign [$inst getLocation] x y
    set ring_x [expr {$ring_x + [microns $x]}]
    set ring_y [expr {$ring_y + [microns $y]}]
    incr ring_count
  }
}
if {$ring_count == 0} {
  error "place: no flop on ring_clk"
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
set ring_group 0
set best 1e9
for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] x y
  set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
  if {$distance < $best} {
    set best $distance
    set ring_group $index
  }
}

# Gates and ties are dont_touch, so repair leaves them. Spare flops stay free,
# because a dont_touch flop stops the clock tree builder.
set clock_net   [[$block findBTerm clk] getNet]
set ring_net    [[$block findBTerm ring_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
proc place_near {inst x y index} {
  set column [expr {$index % 6}]
  set row    [expr {$index / 6}]
  $inst setLocation [dbu [expr {$x - 4.0 + 1.4 * $column}]] [dbu [expr {$y - 1.0 + 0.27 * $row}]]
  $inst setPlacementStatus PLACED
}
for {set group 0} {$group < [llength $points]} {incr group} {
  lassign [lindex $points $group] x y
  set prefix spare_g$group
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  place_near $tie $x $y 0
  set index 1
  foreach {master_name count} $spare_gates {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $master_name _] 0]]_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      place_near $inst $x $y $index
      incr index
      incr spare_count
    }
  }
  set clocks [lrepeat $spare_flops_per_group $clock_net]
  if {$group == $ring_group} {
    set clocks [concat $clocks [lrepeat $spare_flops_per_group $ring_net]]
  }
  set k 0
  foreach net $clocks {
    set inst [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop_$k]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm CLK] connect $net
    [$inst findITerm SE] connect $scan_enable
    place_near $inst $x $y $index
    incr index
    incr k
    incr spare_count
  }
}
puts "place: $spare_count spare cells, ring_clk spares in group $ring_group"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains are stitched by location within one clock domain. The clk flops are
# cut into vertical strips, one a chain, and each strip is walked in a snake.
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "place: scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst [microns $x] [microns $y]]
}

proc snake {flops} {
  set ordered {}
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / 5.0)}] $flop
  }
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -real -index 1 [dict get $bands $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    set ordered [concat $ordered $members]
    set forward [expr {!$forward}]
  }
  return $ordered
}

set chains {}
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set per_chain [expr {int(ceil(double([llength $clk_flops]) / $scan_chains_clk))}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set strip [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend chains $chain [snake $strip]
}
lappend chains $scan_chain_ring [snake [dict get $domains ring_clk]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

foreach {chain flops} $chains {
  # A chain never ends on a synchronizer's first stage.
  set last [lindex $flops end 0]
  if {[string match $synchronizer_first [$last getName]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $synchronizer_first [[lindex $flops $i 0] getName]]} {
        set moved [lindex $flops $i]
        set flops [lreplace $flops $i $i]
        lappend flops $moved
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "place: chain $chain has no scan ports"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
  }

  # The scan output's tie or buffer now takes the chain's last QN.
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {$driver ne "" && [llength $inputs] == 1} {
    set input [lindex $inputs 0]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "place: chain %d  %s  %d flops" $chain [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}] [llength $flops]]
}

# Tie cells that fed only the scan outputs are gone.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect
check_setup_strict

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

set start [clock seconds]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
puts "place: repair and legalization took [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report $layout_dir/3_place_timing.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $timing_report

proc class_slack {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts [format "place: class %-26s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "place: class %-26s slack %8s ps  %s -> %s" $name [sta::format_time [$path slack] 1] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  report_checks {*}$args -path_delay max -digits 1 -fields {slew cap fanout} >> $::timing_report
}
set sram_cells [get_cells -filter "ref_name == $sram_master" *]
set context_flops [get_cells -filter "is_sequential == true" $context_pattern]
set sort_flops [get_cells -filter "is_sequential == true" $sort_pattern]
class_slack "worst of all"
class_slack "bank step 1 (SRAM-context)" -from $sram_cells -to $context_flops
class_slack "bank step 2 (context-SRAM)" -from $context_flops -to [get_pins -of_objects $sram_cells -filter "direction == input"]
class_slack "SRAM to any register"        -from $sram_cells
class_slack "sort"                        -from $sort_flops
class_slack "input ports"                 -from [all_inputs]
class_slack "output ports"                -to [all_outputs]

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set odb_file $layout_dir/3_place.odb
set def_file $layout_dir/3_place.def
set verilog_file $layout_dir/3_place.v
write_db  $odb_file
write_def $def_file
write_verilog $verilog_file
write_record $layout_dir/3_place.record [concat [input_entries] \
  [list [list record $layout_dir/2_pdn.record] [list odb $odb_file] [list def $def_file] [list netlist $verilog_file]]]
exit
