# =============================================================================
# mouth_congestion.tcl  Global route demand at the SRAM channel mouths
# =============================================================================

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "mouth congestion: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc um {units} {
  return [format %.2f [expr {$units / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set odb_file        [setting MOUTH_ODB]
set congestion_file [setting MOUTH_CONGESTION]
set report_file     [setting MOUTH_REPORT]
foreach file [list $odb_file $congestion_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
file delete -force $report_file

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$odb_file holds no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tile   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set x_origin [lindex $grid_x 0]
set y_origin [lindex $grid_y 0]
set columns  [llength $grid_x]
set rows     [llength $grid_y]

set routing_layers {}
set vertical_layers {}
set adjustment [dict create]
foreach {name value} $layer_adjustments {
  dict set adjustment $name $value
}
set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
set last  [[$tech findLayer $max_routing_layer] getRoutingLevel]
for {set level $first} {$level <= $last} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lappend routing_layers [$layer getName]
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend vertical_layers [$layer getName]
  }
  if {![dict exists $adjustment [$layer getName]]} {
    dict set adjustment [$layer getName] 0.0
  }
}

# -----------------------------------------------------------------------------
# Router's report
# -----------------------------------------------------------------------------

# One entry per gcell and direction, summed over the layers of that direction
# in adjusted tracks.
set handle [open $congestion_file r]
set text [read $handle]
close $handle
set pattern {violation type: (Horizontal|Vertical) congestion\s+srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
set reported [dict create]
set entries 0
foreach {all direction capacity usage x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  set column [expr {int(round(($x0 * 1000 - $x_origin) / $tile))}]
  set row    [expr {int(round(($y0 * 1000 - $y_origin) / $tile))}]
  dict set reported "[string index $direction 0] $column $row" [list $capacity $usage]
  incr entries
}
set listed [regexp -all {violation type:} $text]
if {$entries != $listed} {
  fail "$congestion_file has $listed entries, of which $entries could be read"
}

# -----------------------------------------------------------------------------
# Edges over capacity
# -----------------------------------------------------------------------------

# The database keeps each gcell's tracks on a layer and their use, in which
# blocked tracks and the flow's adjustment count as used.
set over {}
foreach name $routing_layers {
  set layer [$tech findLayer $name]
  set direction [string index [$layer getDirection] 0]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set usage    [expr {int([$grid getUsage $layer $column $row])}]
      if {$usage > $capacity} {
        lappend over [list $name $direction $column $row $capacity $usage]
      }
    }
  }
}

proc edge_name {key} {
  lassign $key direction column row
  set x [um [expr {$::x_origin + $column * $::tile}]]
  set y [um [expr {$::y_origin + $row * $::tile}]]
  return "[expr {$direction eq "H" ? "horizontal" : "vertical"}] edge of the gcell at ($x, $y) um"
}

set found [dict create]
foreach edge $over {
  lassign $edge name direction column row
  dict set found "$direction $column $row" 1
}
foreach key [dict keys $reported] {
  if {![dict exists $found $key]} {
    fail "the report lists the [edge_name $key], which the database holds within capacity"
  }
}
foreach key [dict keys $found] {
  if {![dict exists $reported $key]} {
    fail "the database holds the [edge_name $key] over capacity, which the report does not list"
  }
}

# -----------------------------------------------------------------------------
# Rows, channels and band
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    lappend north [list [$box xMin] $inst]
  } else {
    lappend south [list [$box xMin] $inst]
  }
}
if {[llength $north] + [llength $south] != $sram_count} {
  fail "[expr {[llength $north] + [llength $south]}] SRAMs of $sram_master found, $sram_count due"
}

proc bank_and_set {inst} {
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_set(\d+)} [$inst getName] -> bank set]} {
    fail "[$inst getName] names no bank and set"
  }
  return "bank $bank, set $set"
}

# A channel lies between the two macros of a pair, its mouth on the edge of
# the row that faces the band.
set channels {}
foreach {side row} [list north $north south $south] {
  set row [lsort -integer -index 0 $row]
  if {[llength $row] % 2 != 0} {
    fail "the $side row holds [llength $row] SRAMs, which make no pairs"
  }
  set number 0
  foreach {west east} $row {
    incr number
    set west [lindex $west 1]
    set east [lindex $east 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set y0 [expr {min([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {max([$west_box yMax], [$east_box yMax])}]
    set mouth [expr {$side eq "north" ? $y0 : $y1}]

    # The read data pins set how deep the mouth runs.
    set depth 0
    foreach iterm [$west getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        set depth [expr {max($depth, abs([$pin yMax] - $mouth), abs([$pin yMin] - $mouth))}]
      }
    }
    if {$depth == 0} {
      fail "[$west getName] has no read data pins"
    }
    lappend channels [dict create side $side number $number name "[string totitle $side] $number" \
      x0 [[$west getBBox] xMax] x1 [[$east getBBox] xMin] y0 $y0 y1 $y1 mouth $mouth depth $depth \
      pair [list $west $east] label [bank_and_set $west]]
  }
}
set band_y0 [tcl::mathfunc::max {*}[lmap entry $south {[[lindex $entry 1] getBBox] yMax}]]
set band_y1 [tcl::mathfunc::min {*}[lmap entry $north {[[lindex $entry 1] getBBox] yMin}]]

proc region_of {x y} {
  foreach channel $::channels {
    if {$x >= [dict get $channel x0] && $x < [dict get $channel x1] \
        && $y >= [dict get $channel y0] && $y < [dict get $channel y1]} {
      return [dict get $channel name]
    }
  }
  if {$y >= $::band_y0 && $y < $::band_y1} {
    return Band
  }
  return Elsewhere
}

# -----------------------------------------------------------------------------
# Cells by owner
# -----------------------------------------------------------------------------

proc slice_bank {inst} {
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.} [$inst getName] -> bank]} {
    return $bank
  }
  return ""
}

# Added cells by name, as flow/region_report.py counts them
proc owner_of {inst} {
  set name [$inst getName]
  if {[slice_bank $inst] ne ""} {
    return slices
  }
  if {[string match g_ctx* $name]} {
    return contexts
  }
  if {[regexp {^(hold|rebuffer|split|wire|max_cap|max_length|load_slew|remap|input|output)\d+$} $name]} {
    return repair
  }
  if {[regexp {^(clkbuf|clkload|cts)|_clock\d*$|u_gate} $name]} {
    return clock
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string match u_* $name]} {
    return units
  }
  return top
}

set owners {slices contexts units top repair clock spares}
set cell_area  [dict create]
set bank_cells [dict create]
set context_x 0.0
set context_y 0.0
set context_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [region_of $x $y]
  set owner  [owner_of $inst]
  dict incr cell_area "$region,$owner" [expr {[$master getWidth] * [$master getHeight]}]
  set bank [slice_bank $inst]
  if {$bank ne ""} {
    dict incr bank_cells "$bank,$region"
    dict incr bank_cells "$bank,all"
  }
  if {$owner eq "contexts"} {
    set context_x [expr {$context_x + $x}]
    set context_y [expr {$context_y + $y}]
    incr context_count
  }
}
if {$context_count == 0} {
  fail "no context cells found"
}

# -----------------------------------------------------------------------------
# Nets across each mouth
# -----------------------------------------------------------------------------

# Each net is counted once for every layer on which a guide of its route
# runs across a gcell boundary inside the channel's read data span, and once
# for every edge over capacity that its guides cross.
set pair_nets [dict create]
foreach channel $channels {
  foreach inst [dict get $channel pair] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set channel_names {}
        if {[dict exists $pair_nets [$net getName]]} {
          set channel_names [dict get $pair_nets [$net getName]]
        }
        if {[dict get $channel name] ni $channel_names} {
          dict set pair_nets [$net getName] [concat $channel_names [list [dict get $channel name]]]
        }
      }
    }
  }
}

set pair_count [dict create]
dict for {net_name channel_names} $pair_nets {
  foreach channel_name $channel_names {
    dict incr pair_count $channel_name
  }
}

proc net_class {net channel_name} {
  if {[dict exists $::pair_nets [$net getName]] && $channel_name in [dict get $::pair_nets [$net getName]]} {
    return own
  }
  set banks {}
  foreach iterm [$net getITerms] {
    set bank [slice_bank [$iterm getInst]]
    if {$bank ne "" && $bank ni $banks} {
      lappend banks $bank
    }
  }
  if {[llength $banks] >= 2} {
    return banks
  }
  if {[llength $banks] == 1} {
    return slice
  }
  return other
}

# gcell boundaries of each mouth, by column, where a north and a south
# channel may share a column
set boundaries_of [dict create]
set channel_index 0
foreach channel $channels {
  set mouth [dict get $channel mouth]
  set depth [dict get $channel depth]
  set inward [expr {[dict get $channel side] eq "north" ? 1 : -1}]
  set lines {}
  for {set row 1} {$row < $rows} {incr row} {
    set y [expr {$y_origin + $row * $tile}]
    set into [expr {($y - $mouth) * $inward}]
    if {$into > 0 && $into <= $depth} {
      lappend lines $y
    }
  }
  lset channels $channel_index [dict set channel lines $lines]
  for {set column 0} {$column < $columns} {incr column} {
    set middle [expr {$x_origin + $column * $tile + $tile / 2}]
    if {$middle >= [dict get $channel x0] && $middle < [dict get $channel x1]} {
      dict lappend boundaries_of $column [list $channel_index $lines]
    }
  }
  incr channel_index
}

set over_keys [dict create]
foreach edge $over {
  lassign $edge name direction column row
  if {$direction eq "V"} {
    dict lappend over_keys "$name column $column" $edge
  } else {
    dict lappend over_keys "$name row $row" $edge
  }
}

set sram_boxes {}
foreach entry [concat $north $south] {
  set box [[lindex $entry 1] getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A guide that reaches a gcell or more inside a macro runs above the SRAMs'
# blocked layers.
proc over_macros {box} {
  foreach sram $::sram_boxes {
    lassign $sram x0 y0 x1 y1
    if {[$box xMin] < $x1 - $::tile && [$box xMax] > $x0 + $::tile \
        && [$box yMin] < $y1 - $::tile && [$box yMax] > $y0 + $::tile} {
      return 1
    }
  }
  return 0
}

set crossing [dict create]
set edge_wires [dict create]
set above [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set net_name [$net getName]
  set pair_net [dict exists $pair_nets $net_name]
  foreach guide [$net getGuides] {
    set layer_name [[$guide getLayer] getName]
    if {$layer_name ni $routing_layers} {
      continue
    }
    set box [$guide getBox]
    if {$pair_net && [over_macros $box]} {
      foreach channel_name [dict get $pair_nets $net_name] {
        dict set above $channel_name $net_name 1
      }
    }
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - $x_origin) / $tile}]
    set row    [expr {(([$box yMin] + [$box yMax]) / 2 - $y_origin) / $tile}]

    # edges over capacity
    set edges {}
    if {[dict exists $over_keys "$layer_name column $column"]} {
      set edges [dict get $over_keys "$layer_name column $column"]
    }
    if {[dict exists $over_keys "$layer_name row $row"]} {
      set edges [concat $edges [dict get $over_keys "$layer_name row $row"]]
    }
    foreach edge $edges {
      lassign $edge name direction edge_column edge_row
      if {$direction eq "V"} {
        set line [expr {$y_origin + ($edge_row + 1) * $tile}]
        set low [$box yMin]
        set high [$box yMax]
      } else {
        set line [expr {$x_origin + ($edge_column + 1) * $tile}]
        set low [$box xMin]
        set high [$box xMax]
      }
      if {$low < $line && $high > $line} {
        dict set edge_wires "$name $edge_column $edge_row" $net_name 1
      }
    }

    # mouths
    if {$layer_name ni $vertical_layers || ![dict exists $boundaries_of $column]} {
      continue
    }
    foreach entry [dict get $boundaries_of $column] {
      lassign $entry index lines
      foreach line $lines {
        if {[$box yMin] < $line && [$box yMax] > $line} {
          dict set crossing "$index $line $layer_name" $net_name $net
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Tracks across each mouth
# -----------------------------------------------------------------------------

# A track is blocked where a supply shape on its layer (strap or via pad)
# within the read data span comes closer than the layer's spacing.
set supply_shapes [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set pieces [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach piece $pieces {
        set layer [$piece getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $vertical_layers} {
          dict lappend supply_shapes [$layer getName] [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
        }
      }
    }
  }
}

proc mouth_tracks {channel layer_name} {
  set layer [$::tech findLayer $layer_name]
  set track_grid [$::block findTrackGrid $layer]
  set x0 [dict get $channel x0]
  set x1 [dict get $channel x1]
  set mouth [dict get $channel mouth]
  set far [expr {[dict get $channel side] eq "north" ? $mouth + [dict get $channel depth] : $mouth - [dict get $channel depth]}]
  set span_low  [expr {min($mouth, $far)}]
  set span_high [expr {max($mouth, $far)}]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

  set shapes {}
  if {[dict exists $::supply_shapes $layer_name]} {
    foreach shape [dict get $::supply_shapes $layer_name] {
      lassign $shape shape_x0 shape_y0 shape_x1 shape_y1
      if {$shape_x1 + $keep <= $x0 || $shape_x0 - $keep >= $x1 || $shape_y1 <= $span_low || $shape_y0 >= $span_high} {
        continue
      }
      lappend shapes [list [expr {$shape_x0 - $keep}] [expr {$shape_x1 + $keep}]]
    }
  }

  set all 0
  set blocked 0
  foreach track [$track_grid getGridX] {
    if {$track < $x0 || $track >= $x1} {
      continue
    }
    incr all
    foreach shape $shapes {
      if {$track > [lindex $shape 0] && $track < [lindex $shape 1]} {
        incr blocked
        break
      }
    }
  }
  set free [expr {int(($all - $blocked) * (1.0 - [dict get $::adjustment $layer_name]))}]
  return [list $all $blocked $free]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report_file w]
puts $out "Global route at the SRAM channel mouths of $odb_file"
puts $out "Band [um $band_y0] to [um $band_y1] um, gcells [um $tile] um"
puts $out ""

puts $out "Edges over capacity, as the database holds them and as the report sums them ($congestion_file)"
puts $out [format "  %-18s %-5s %-9s %8s %6s %6s %8s %8s" Gcell Layer Region Capacity Usage Wires Blocked Summed]
foreach edge $over {
  lassign $edge name direction column row capacity usage
  set x [expr {$x_origin + $column * $tile}]
  set y [expr {$y_origin + $row * $tile}]
  set wires [expr {[dict exists $edge_wires "$name $column $row"] ? [dict size [dict get $edge_wires "$name $column $row"]] : 0}]
  lassign [dict get $reported "$direction $column $row"] reported_capacity reported_usage
  puts $out [format "  %-18s %-5s %-9s %8d %6d %6d %8d %8s" "([um $x], [um $y])" $name \
    [region_of [expr {$x + $tile / 2}] [expr {$y + $tile / 2}]] $capacity $usage $wires [expr {$usage - $wires}] \
    "$reported_usage/$reported_capacity"]
}
puts $out "  Capacity: tracks of the gcell. Usage: wires and the tracks blocked or held back by the"
puts $out "  flow's adjustment. Wires: nets whose route crosses the edge. Summed: usage over adjusted"
puts $out "  capacity of all layers of the edge's direction, from the report."
puts $out ""

puts $out "Busiest gcell boundary within each mouth's read data span, nets across it by layer and class"
set header [format "  %-8s %-14s %7s %6s" Channel Pair Width Depth]
foreach name $vertical_layers {
  append header [format " %9s" $name]
}
append header [format " %9s %6s %5s %5s %5s %5s %5s %7s" "All" Share Own Banks Slice Other Over Above]
puts $out $header
set index 0
set summary {}
foreach channel $channels {
  set best_line ""
  set best_total -1
  foreach line [dict get $channel lines] {
    set total 0
    foreach name $vertical_layers {
      if {[dict exists $crossing "$index $line $name"]} {
        incr total [dict size [dict get $crossing "$index $line $name"]]
      }
    }
    if {$total > $best_total} {
      set best_total $total
      set best_line $line
    }
  }
  set counts [dict create own 0 banks 0 slice 0 other 0]
  set free_all 0
  set row [format "  %-8s %-14s %7s %6s" [dict get $channel name] [dict get $channel label] \
    [um [expr {[dict get $channel x1] - [dict get $channel x0]}]] [um [expr {abs($best_line - [dict get $channel mouth])}]]]
  foreach name $vertical_layers {
    lassign [mouth_tracks $channel $name] all blocked free
    set nets [dict create]
    if {[dict exists $crossing "$index $best_line $name"]} {
      set nets [dict get $crossing "$index $best_line $name"]
    }
    dict for {net_name net} $nets {
      dict incr counts [net_class $net [dict get $channel name]]
    }
    incr free_all $free
    append row [format " %4d/%-4d" [dict size $nets] $free]
    dict set channel tracks $name [list $all $blocked $free]
  }
  set over_count 0
  foreach edge $over {
    lassign $edge name direction edge_column edge_row
    if {[region_of [expr {$x_origin + $edge_column * $tile + $tile / 2}] [expr {$y_origin + $edge_row * $tile + $tile / 2}]] eq [dict get $channel name]} {
      incr over_count
    }
  }
  set name [dict get $channel name]
  set pair_above [expr {[dict exists $above $name] ? [dict size [dict get $above $name]] : 0}]
  append row [format " %4d/%-4d %5.0f%% %5d %5d %5d %5d %5d %3d/%-3d" $best_total $free_all [expr {100.0 * $best_total / $free_all}] \
    [dict get $counts own] [dict get $counts banks] [dict get $counts slice] [dict get $counts other] $over_count \
    $pair_above [dict get $pair_count $name]]
  puts $out $row
  lappend summary [list [dict get $channel name] $best_total $free_all $over_count [dict get $counts banks]]
  lset channels $index $channel
  incr index
}
puts $out "  Each layer: nets across / tracks free of supply shapes after the flow's adjustment."
puts $out "  Own: nets of the pair's SRAMs. Banks: nets to the slices of two or more banks."
puts $out "  Slice: nets to one bank's slice. Depth: the boundary's distance from the macro edge (um)."
puts $out "  Above: the pair's signal nets routed over the macros, of all its signal nets."
puts $out ""

puts $out "Tracks of each mouth by layer: all, blocked by supply shapes, free after adjustment"
foreach channel $channels {
  set row [format "  %-8s" [dict get $channel name]]
  foreach name $vertical_layers {
    lassign [dict get $channel tracks $name] all blocked free
    append row [format "  %s %4d %3d %4d" $name $all $blocked $free]
  }
  puts $out $row
}
puts $out ""

puts $out "Cell area by region and owner (um2) and density of the region"
set header [format "  %-10s %6s" Region Area]
foreach owner $owners {
  append header [format " %8s" $owner]
}
append header [format " %8s %7s" All Density]
puts $out $header
set regions {}
foreach channel $channels {
  lappend regions [list [dict get $channel name] [expr {([dict get $channel x1] - [dict get $channel x0]) * double([dict get $channel y1] - [dict get $channel y0])}]]
}
lappend regions [list Band [expr {([$core xMax] - [$core xMin]) * double($band_y1 - $band_y0)}]]
foreach region $regions {
  lassign $region name area
  set row [format "  %-10s %6.0f" $name [expr {$area / 1e6}]]
  set total 0
  foreach owner $owners {
    set part [expr {[dict exists $cell_area "$name,$owner"] ? [dict get $cell_area "$name,$owner"] : 0}]
    incr total $part
    append row [format " %8.1f" [expr {$part / 1e6}]]
  }
  append row [format " %8.1f %6.1f%%" [expr {$total / 1e6}] [expr {100.0 * $total / $area}]]
  puts $out $row
}
puts $out "  Slices: the bank slices' own cells. Units: the other units' cells. Top: logic of kmb itself."
puts $out "  Repair: buffers and logic that the repair added. Clock: clock tree buffers and SRAM gates."
puts $out ""

puts $out "Bank slice cells by region"
set names {Band}
foreach channel $channels {
  lappend names [dict get $channel name]
}
lappend names Elsewhere
set header [format "  %-6s %6s" Bank All]
foreach name $names {
  append header [format " %9s" $name]
}
puts $out $header
foreach bank {0 1 2 3} {
  set row [format "  %-6s %6d" $bank [expr {[dict exists $bank_cells "$bank,all"] ? [dict get $bank_cells "$bank,all"] : 0}]]
  foreach name $names {
    append row [format " %9d" [expr {[dict exists $bank_cells "$bank,$name"] ? [dict get $bank_cells "$bank,$name"] : 0}]]
  }
  puts $out $row
}
puts $out ""

set centroid_x [expr {$context_x / $context_count}]
set centroid_y [expr {$context_y / $context_count}]
puts $out "Contexts: $context_count cells, centroid ([um $centroid_x], [um $centroid_y]) um"
puts $out "Channels (um), with the depth of their read data pins from the mouth:"
foreach channel $channels {
  puts $out [format "  %-8s %-14s %7s to %7s, centre %7s, mouth %7s, depth %6s" [dict get $channel name] [dict get $channel label] \
    [um [dict get $channel x0]] [um [dict get $channel x1]] [um [expr {([dict get $channel x0] + [dict get $channel x1]) / 2}]] \
    [um [dict get $channel mouth]] [um [dict get $channel depth]]]
}
close $out

foreach entry [lsort -integer -decreasing -index 1 $summary] {
  lassign $entry name total free over_count banks
  puts "mouth congestion: $name $total nets across $free free tracks, $banks of them to several banks, $over_count edges over"
}
puts "mouth congestion: [llength $over] edges over capacity, all [dict size $reported] of the report's, report in $report_file"
exit
