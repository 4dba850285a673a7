# =============================================================================
# floorplan.tcl  Outline, SRAM rows, keep-out, pins, taps and scan flops
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

check_record $::env(NETLIST_RECORD) [list $netlist]

read_lefs
read_libraries
read_verilog $netlist
link_design $design_top
read_sdc_strict $sdc_file
check_setup_strict

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The starting utilization counts every flop as the scan flop that replaces it.
set swap_master [dict create]
foreach {plain scan} $scan_swap {
  dict set swap_master $plain [$db findMaster $scan]
}
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $swap_master [$master getName]]} {
    set master [dict get $swap_master [$master getName]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isBlock]} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != $sram_count} {
  error "floorplan: found [llength $srams] instances of $sram_master, expected $sram_count"
}

# The die steps by 0.54 um in height and 0.81 um in width, so it stays exactly
# 3:2 and the core, inset by the margin, stays on the row and site grid.
set row_height  0.27
set site_width  0.054
set step_height [expr {2 * $row_height}]
set step_width  [expr {$step_height * $aspect_ratio}]
set best_step 0
set best_error 1.0
set core_target [expr {($cell_area + $sram_area) / $target_util}]
set first_step [expr {int(sqrt($core_target / $aspect_ratio) / $step_height)}]
for {set step [expr {$first_step - 3}]} {$step <= $first_step + 6} {incr step} {
  set core_width  [expr {$step * $step_width - 2 * $core_margin}]
  set core_height [expr {$step * $step_height - 2 * $core_margin}]
  set util [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
  if {abs($util - $target_util) < $best_error} {
    set best_error [expr {abs($util - $target_util)}]
    set best_step $step
  }
}
# A revision that keeps an earlier die gives its step count.
if {[info exists die_steps]} {
  set best_step $die_steps
}
set die_width   [expr {$best_step * $step_width}]
set die_height  [expr {$best_step * $step_height}]
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$die_width - $core_margin}]
set core_y1     [expr {$die_height - $core_margin}]
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_util  [expr {($cell_area + $sram_area) / $core_area}]
puts [format "floorplan: cells %.1f um2 (scan flops), SRAMs %.1f um2" $cell_area $sram_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.2f%%" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $start_util}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# SRAM rows
# -----------------------------------------------------------------------------

# Each row holds pairs, a west macro then an east one, whose pin edges face a
# shared channel. Backs of neighbouring pairs abut. Two halos come off each
# channel, so the rows left in it are still as wide as the tap rule needs. A
# row without a width of its own takes the channel of channel_min.
set sram [$db findMaster $sram_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}
proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

set row_slot_x [dict create]
set row_ends [dict create]
dict for {row members} $sram_rows {
  if {[dict exists $sram_channels $row]} {
    set channel [dict get $sram_channels $row]
  } else {
    set channel [expr {$channel_min + 2 * $sram_halo}]
  }
  dict set row_channel $row $channel
  set slot_x {}
  set x $core_x0
  for {set slot 0} {$slot < [llength $members]} {incr slot} {
    if {$slot % 2 == 1} {
      set x [snap_up $x $core_x0 $site_width]
    }
    lappend slot_x $x
    set x [expr {$x + $sram_width}]
    if {$slot % 2 == 0} {
      set x [expr {$x + $channel}]
    }
  }
  # A row that a revision aligns east ends at the core's east edge, moved by
  # whole sites so that its macros keep the site grid.
  if {[info exists sram_rows_east] && $row in $sram_rows_east} {
    set shift [snap_down [expr {$core_x1 - [lindex $slot_x end] - $sram_width}] 0 $site_width]
    set slot_x [lmap x $slot_x {expr {$x + $shift}}]
  }
  dict set row_slot_x $row $slot_x
  dict set row_ends $row [expr {[lindex $slot_x end] + $sram_width}]
}
set row_end [dict get $row_ends south]

# M4 pins of the macro sit on the M4 track grid when its y is on a 0.048 step.
# A row turned upside down (MX, R180) moves its grid by the macro's height
# less twice its lowest pin's centre.
set lowest_pin_y 1e9
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set lowest_pin_y [expr {min($lowest_pin_y, [microns [expr {([$box yMin] + [$box yMax]) / 2}]])}]
    }
  }
}
proc row_grid {row} {
  if {[lindex [dict get $::sram_orients $row] 0] in {MX R180}} {
    return [expr {round(1000 * fmod($::sram_height - 2 * $::lowest_pin_y, 0.048)) / 1000.0}]
  }
  return 0
}
set south_y [snap_up $core_y0 [row_grid south] 0.048]
set north_y [snap_down [expr {$core_y1 - $sram_height}] [row_grid north] 0.048]
set band_y0 [expr {$south_y + $sram_height + $sram_halo}]
set band_y1 [expr {$north_y - $sram_halo}]

set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y1 $keepout_size
if {$row_end + $sram_halo + $keepout_gap > $keepout_x0} {
  error [format "floorplan: the south row ends at %.2f um, too close to the keep-out at %.2f um" $row_end $keepout_x0]
}
dict for {row end} $row_ends {
  if {$end > $core_x1 + 1e-6} {
    error [format "floorplan: the %s row ends at %.2f um, beyond the core at %.2f um" $row $end $core_x1]
  }
  puts [format "floorplan: %s SRAM row %.2f um long, channels %.2f um, centre band %.2f um" \
    $row [expr {$end - [lindex [dict get $row_slot_x $row] 0]}] [dict get $row_channel $row] [expr {$band_y1 - $band_y0}]]
}

# Each entry of a row names a bank, a set and, where a bank position holds
# two SRAMs of one set, the half.
set bank_sram [dict create]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {set[^0-9]*([0-9]+)} $name -> set_index]} {
    error "floorplan: cannot tell bank and set from SRAM $name"
  }
  set key [list $bank $set_index]
  if {[regexp {\.u_(low|high)$} $name -> half]} {
    lappend key $half
  }
  if {[dict exists $bank_sram $key]} {
    error "floorplan: SRAMs [[dict get $bank_sram $key] getName] and $name are both bank $bank set $set_index"
  }
  dict set bank_sram $key $inst
}
set placed_srams {}
dict for {row members} $sram_rows {
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  set slot 0
  foreach key $members {
    if {![dict exists $bank_sram $key]} {
      error "floorplan: no SRAM for bank, set and half $key"
    }
    set inst [dict get $bank_sram $key]
    set orient [lindex [dict get $sram_orients $row] [expr {$slot % 2}]]
    place_macro -macro_name [$inst getName] -location [list [lindex [dict get $row_slot_x $row] $slot] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend placed_srams $inst
    puts [format "floorplan: %-32s bank %d set %d  %s row slot %d  %s at (%.3f, %.3f)" \
      [$inst getName] [lindex $key 0] [lindex $key 1] $row $slot $orient \
      [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
    incr slot
  }
}
if {[llength $placed_srams] != [llength $srams]} {
  error "floorplan: the rows place [llength $placed_srams] of [llength $srams] SRAMs"
}

# legal macro placement
set grid [$db getTech]
set manufacturing_grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set die [$block getDieArea]
foreach inst $placed_srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "floorplan: [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $manufacturing_grid != 0 || $origin_y % $manufacturing_grid != 0} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_srams {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# Rows are cut back from the keep-out, so neither cells nor rails reach it.
set keepout_box [list [dbu $keepout_x0] 0 [dbu $die_width] [dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout_box
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $keepout_y1] || [$box xMax] <= [dbu $keepout_x0]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([dbu $keepout_x0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# -----------------------------------------------------------------------------
# Taps and supplies
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set edge_span [dict create \
  left   [list [expr {$band_y0 + 2}] [expr {$band_y1 - 2}]] \
  right  [list [expr {$band_y0 + 2}] [expr {$band_y1 - 2}]] \
  top    [list [expr {$row_end + $sram_halo + $pin_end_margin}] [expr {$die_width - 4}]] \
  bottom [list [expr {$row_end + $sram_halo + $pin_end_margin}] [expr {$keepout_x0 - $pin_end_margin}]]]
dict for {edge span} $edge_span {
  puts [format "floorplan: %-6s pins from %.2f to %.2f um" $edge {*}$span]
}
set assigned {}
foreach entry $pin_edges {
  lassign $entry pattern edge layer
  set names [port_names $pattern]
  if {[llength $names] == 0} {
    error "floorplan: no port matches $pattern"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge {*}[dict get $edge_span $edge]]
  set assigned [concat $assigned $names]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $assigned [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# Signal pins of an earlier revision's DEF: name, layer, shape and place in
# database units. Every pin there must be a port here and the other way round.
proc reference_pins {path} {
  set block [ord::get_db_block]
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
    error "floorplan: no DIEAREA in $path"
  }
  if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> section]} {
    error "floorplan: no PINS section in $path"
  }
  set pins {}
  foreach record [split $section ";"] {
    set record [string trim [regsub -all {\s+} $record " "]]
    if {$record eq "" || [regexp {\+ USE (POWER|GROUND)} $record]} {
      continue
    }
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \) N$} \
          $record -> name layer_name x0 y0 x1 y1 x y]} {
      error "floorplan: unparsed pin in $path: [string range $record 0 80]"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of $path is no port of this design"
    }
    dict set pins $name [list $layer_name $x0 $y0 $x1 $y1 $x $y]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
      error "floorplan: port [$bterm getName] has no pin in $path"
    }
  }
  return [list $die_x $die_y $pins]
}

proc create_pin {name layer_name x0 y0 x1 y1 x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer_name] \
    [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus PLACED
}

# The pins of an earlier revision, each with its layer, shape and place.
proc copy_pins {path} {
  lassign [reference_pins $path] die_x die_y pins
  dict for {name pin} $pins {
    create_pin $name {*}$pin
  }
  puts "floorplan: [dict size $pins] pins copied from $path"
}

# The pins of an earlier revision in their order along each edge, spread over
# this outline's span of the edge. Two tracks a pin are set aside, and the
# rest of the span is shared in proportion to the pins' places on the earlier
# edge. Each pin keeps its layer, shape and depth from the edge, and lands on
# a track of its layer.
proc place_pins_in_order {path spans track_offset track_pitch} {
  lassign [reference_pins $path] die_x die_y pins
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  dict for {name pin} $pins {
    lassign $pin layer_name x0 y0 x1 y1 x y
    set distances [list left $x right [expr {$die_x - $x}] bottom $y top [expr {$die_y - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend edges $edge [list $name [expr {$edge in {left right} ? $y : $x}]]
  }
  set offset [dbu $track_offset]
  set pitch [dbu $track_pitch]
  dict for {edge members} $edges {
    set members [lsort -integer -index 1 $members]
    set first [lindex $members 0 1]
    set last [lindex $members end 1]
    lassign [dict get $spans $edge] low high
    set low [dbu $low]
    set high [dbu $high]
    set step [expr {2 * $pitch}]
    set free [expr {$high - $low - $pitch - ([llength $members] - 1) * $step}]
    if {$free < 0} {
      error [format "floorplan: %d pins of the %s edge do not fit between %.2f and %.2f um" \
        [llength $members] $edge [microns $low] [microns $high]]
    }
    set scale [expr {$last > $first ? double($free) / ($last - $first) : 0.0}]
    set previous -1
    set index 0
    foreach member $members {
      lassign $member name along
      lassign [dict get $pins $name] layer_name x0 y0 x1 y1 x y
      set place [expr {$low + ($along - $first) * $scale + $index * $step}]
      set track [expr {$offset + round(ceil(($place - $offset) / double($pitch))) * $pitch}]
      incr index
      if {$track < $previous + $step || $track > $high} {
        error [format "floorplan: pin %s at %.3f um is off its span or too close to the one before" $name [microns $track]]
      }
      set previous $track
      switch $edge {
        left   { create_pin $name $layer_name $x0 $y0 $x1 $y1 $x $track }
        right  { create_pin $name $layer_name $x0 $y0 $x1 $y1 [expr {[$die xMax] - ($die_x - $x)}] $track }
        bottom { create_pin $name $layer_name $x0 $y0 $x1 $y1 $track $y }
        top    { create_pin $name $layer_name $x0 $y0 $x1 $y1 $track [expr {[$die yMax] - ($die_y - $y)}] }
      }
    }
    puts [format "floorplan: %3d %-6s pins in the order of %s, %.2f to %.2f um" \
      [llength $members] $edge $path [microns $low] [microns $previous]]
  }
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  copy_pins $::env(PIN_REFERENCE_DEF)
} elseif {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  place_pins_in_order $::env(PIN_ORDER_DEF) $edge_span $pin_track_offset $pin_track_pitch
} else {
  place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top -corner_avoidance 2
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Each plain flop becomes the scan flop of the same drive. SDFH has only QN,
# like the DFFHQN it replaces, so the functional polarity is kept. SI stays
# open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $swap_master $master_name]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [dict get $swap_master $master_name] $name]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && [lsearch -exact $scan_exempt_masters $master_name] < 0 &&
            ![string match SDFH* $master_name]} {
    error "floorplan: flop [$inst getName] ($master_name) has no scan replacement"
  }
}
puts "floorplan: $swapped flops swapped to scan flops"
global_connect

# -----------------------------------------------------------------------------
# Release B1 hooks
# -----------------------------------------------------------------------------

# The revision ties, the overflow flag's tie and their nets are dont_touch,
# because repair would merge the nets of equal ties and leave fewer ties for
# the metal-only respin to rewire.
set hook_ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $held_tie_patterns {
    if {[string match $pattern $name]} {
      $inst setDoNotTouch 1
      [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] setDoNotTouch 1
      incr hook_ties
      break
    }
  }
}
if {$hook_ties != $held_tie_count} {
  error "floorplan: $hook_ties hook ties found, $held_tie_count expected"
}

# -----------------------------------------------------------------------------
# Placement guides
# -----------------------------------------------------------------------------

# A revision may keep global placement out of the channels that it names,
# counted from the west end of each row. The cells that the flow adds later
# (SRAM gates, hold and repair buffers, spares) still go into them.
if {[info exists blocked_channels]} {
  dict for {row numbers} $blocked_channels {
    set members [dict get $sram_rows $row]
    foreach number $numbers {
      set slot [expr {2 * ($number - 1)}]
      if {$number < 1 || $slot + 1 >= [llength $members]} {
        error "floorplan: the $row row has no channel $number"
      }
      set west [[dict get $bank_sram [lindex $members $slot]] getBBox]
      set east [[dict get $bank_sram [lindex $members [expr {$slot + 1}]]] getBBox]
      set box [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] [$east xMin] [expr {max([$west yMax], [$east yMax])}]]
      set blockage [odb::dbBlockage_create $block {*}$box]
      $blockage setSoft
      puts [format "floorplan: %s channel %d (bank %d, set %d) closed to global placement, (%.2f %.2f) (%.2f %.2f)" \
        $row $number {*}[lrange [lindex $members $slot] 0 1] {*}[lmap value $box {microns $value}]]
    }
  }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set odb_file $layout_dir/1_floorplan.odb
set def_file $layout_dir/1_floorplan.def
write_db  $odb_file
write_def $def_file
set entries [input_entries]
foreach name {PIN_REFERENCE_DEF PIN_ORDER_DEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend entries [list def $::env($name)]
  }
}
write_record $layout_dir/1_floorplan.record [concat $entries [list [list odb $odb_file] [list def $def_file]]]
exit
