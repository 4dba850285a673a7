# =============================================================================
# floorplan_check.tcl  Placed layout against the floorplan targets
# =============================================================================

set placed_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
} else {
  set floorplan_def [file join [file dirname $placed_def] 1_floorplan.def]
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

foreach path [list $placed_def $floorplan_def] {
  if {![file isfile $path]} {
    puts "FAIL inputs                 $path is missing"
    exit 1
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && $x0 < [um [$box xMax]] && [um [$box yMin]] < $y1 && $y0 < [um [$box yMax]]}]
}

# -----------------------------------------------------------------------------
# Starting utilization, from the floorplan
# -----------------------------------------------------------------------------

# The floorplan DEF is read as text, because one session holds one design.
# The core is the die less the flow's margin.
set db [ord::get_db]
set units 1000.0
set area 0.0
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
set section ""
set channel [open $floorplan_def r]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    UNITS {
      set units [expr {double([lindex $words 3])}]
    }
    DIEAREA {
      regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1
      set core_x0 [expr {$x0 / $units + $core_margin}]
      set core_y0 [expr {$y0 / $units + $core_margin}]
      set core_x1 [expr {$x1 / $units - $core_margin}]
      set core_y1 [expr {$y1 / $units - $core_margin}]
    }
    COMPONENTS {
      set section components
    }
    END {
      set section ""
    }
    - {
      if {$section eq "components"} {
        set master [$db findMaster [lindex $words 2]]
        if {$master eq "NULL"} {
          verdict utilization 0 "unknown master [lindex $words 2] in $floorplan_def"
          continue
        }
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
          continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([[$db getTech] getDbUnitsPerMicron]) ** 2}]
      }
    }
  }
}
close $channel
set utilization [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict utilization [expr {abs($utilization - $target_util) <= 0.005}] \
  [format "%.2f%% of a %.2f x %.2f um core (target %.0f%% within 0.5)" [expr {100 * $utilization}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $target_util}]]

# -----------------------------------------------------------------------------
# Placed layout
# -----------------------------------------------------------------------------

read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

verdict outline [expr {abs($die_width / $die_height - $aspect_ratio) < 0.001}] \
  [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

# keep-out
set keepout [list [expr {$die_width - $keepout_size}] 0.0 $die_width $keepout_size]
set placement_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= [lindex $keepout 0] && [um [$box yMin]] <= 0 && [um [$box xMax]] >= $die_width && [um [$box yMax]] >= $keepout_size} {
    set placement_blockage 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= [lindex $keepout 0] && [um [$box yMin]] <= 0 && [um [$box xMax]] >= $die_width && [um [$box yMax]] >= $keepout_size} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set missing_layers {}
foreach layer $keepout_layers {
  if {[lsearch -exact $blocked_layers $layer] < 0} {
    lappend missing_layers $layer
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows_inside
  }
}
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set layer [[[$sbox getBlockVia] getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {[lsearch -exact $keepout_layers $layer] >= 0 && [overlaps $sbox {*}$keepout]} {
        incr shapes_inside
      }
    }
  }
}
verdict keep-out [expr {$placement_blockage && [llength $missing_layers] == 0 && [llength $intruders] == 0 && $rows_inside == 0 && $shapes_inside == 0}] \
  [format "%.0f x %.0f um at the south-east corner: placement blockage %s, routing blockage missing on {%s}, %d cells (%s), %d rows, %d M1-M4 supply shapes" \
    $keepout_size $keepout_size [expr {$placement_blockage ? "yes" : "no"}] [join $missing_layers " "] \
    [llength $intruders] [join [lrange $intruders 0 2] " "] $rows_inside $shapes_inside]

# pin sides
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach entry $pin_edges {
    lassign $entry pattern edge layer
    if {[string match $pattern [$bterm getName]]} {
      set expected [list $edge $layer]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$expected eq "" || [llength $bpins] == 0} {
    lappend wrong "[$bterm getName] (no edge)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 <= 0} {
    set side left
  } elseif {$x1 >= $die_width} {
    set side right
  } elseif {$y0 <= 0} {
    set side bottom
  } elseif {$y1 >= $die_height} {
    set side top
  } else {
    set side inside
  }
  set layer [[$box getTechLayer] getName]
  incr counted
  if {$side ne [lindex $expected 0] || $layer ne [lindex $expected 1] ||
      ($side eq "bottom" && $x1 > [lindex $keepout 0])} {
    lappend wrong "[$bterm getName] on $side $layer"
  }
}
verdict pin-sides [expr {[llength $wrong] == 0 && $counted > 0}] \
  "$counted signal pins, [llength $wrong] off their interface's edge or layer [lrange $wrong 0 3]"

# macro orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set faults {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni [concat {*}[dict values $sram_orients]]} {
    lappend faults "[$inst getName] is $orient"
    continue
  }
  set pins_west [expr {$orient in {R0 MX}}]
  set name [$inst getName]
  if {[regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    set north [expr {$y0 > $die_height / 2}]
    if {$north != ($bank < 2)} {
      lappend faults "$name of bank $bank in the [expr {$north ? "north" : "south"}] row"
    }
  } else {
    lappend faults "$name has no bank position"
  }
  # Pins are on the west edge in R0 and MX, and on the east edge in MY and
  # R180.
  set pin_gap 1e9
  set back_gap 1e9
  foreach other $macros {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$other_inst eq $inst || $oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    if {$ox1 <= $x0} {
      set gap [expr {$x0 - $ox1}]
      if {$pins_west} { set pin_gap [expr {min($pin_gap, $gap)}] } else { set back_gap [expr {min($back_gap, $gap)}] }
    } elseif {$ox0 >= $x1} {
      set gap [expr {$ox0 - $x1}]
      if {!$pins_west} { set pin_gap [expr {min($pin_gap, $gap)}] } else { set back_gap [expr {min($back_gap, $gap)}] }
    } else {
      lappend faults "$name overlaps [$other_inst getName]"
    }
  }
  if {$pin_gap < $channel_min} {
    lappend faults [format "%s faces a %.2f um channel" $name $pin_gap]
  }
  if {$back_gap > 0.1 && $back_gap < $channel_min} {
    lappend faults [format "%s leaves a %.2f um row at its back" $name $back_gap]
  }
}
verdict macro-orientation [expr {[llength $faults] == 0 && [llength $macros] == $sram_count}] \
  "[llength $macros] SRAMs, pairs facing channels of at least $channel_min um; [llength $faults] faults [lrange $faults 0 2]"

# routing layers
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $max_routing_layer]
set limit [$tech findLayer M7]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
# Signal wires are read from the DEF's NETS section, where each segment
# names its layer after ROUTED or NEW.
set high_wires 0
set handle [open $placed_def r]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "floorplan check: unknown layer $layer_name in the NETS section"
      }
      if {[$layer getRoutingLevel] > [$limit getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
close $handle
verdict routing-layers [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] <= [$limit getRoutingLevel] && [llength $high_pins] == 0 && $high_wires == 0}] \
  "signal layers $min_routing_layer to $max_routing_layer (limit M7), [llength $high_pins] pins and $high_wires wires above M7"

# -----------------------------------------------------------------------------
# Outline and pins of an earlier revision
# -----------------------------------------------------------------------------

# Die area and signal pins of a DEF, read as text: name to layer, shape and
# place.
proc outline_of {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA\s+([^;]*);} $text -> die]} {
    error "floorplan check: no DIEAREA in $path"
  }
  if {![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> section]} {
    error "floorplan check: no PINS section in $path"
  }
  set pins [dict create]
  foreach record [split $section ";"] {
    set record [string trim [regsub -all {\s+} $record " "]]
    if {$record eq "" || [regexp {\+ USE (POWER|GROUND)} $record]} {
      continue
    }
    if {![regexp {^- (\S+) .*\+ LAYER (\S+ \( [-0-9]+ [-0-9]+ \) \( [-0-9]+ [-0-9]+ \)).*\+ (PLACED|FIXED) (\( [-0-9]+ [-0-9]+ \) \S+)} $record -> name shape status place]} {
      error "floorplan check: unparsed pin in $path: [string range $record 0 80]"
    }
    dict set pins $name "$shape at $place"
  }
  return [list [string trim [regsub -all {\s+} $die " "]] $pins]
}

# A revision that takes an earlier one's place keeps its die and every
# signal pin's layer, shape and place, so the pin order along each edge too.
if {[info exists ::env(CHECK_REFERENCE_DEF)] && $::env(CHECK_REFERENCE_DEF) ne ""} {
  set outline_reference_def $::env(CHECK_REFERENCE_DEF)
  if {![file isfile $outline_reference_def]} {
    puts "FAIL reference-outline     $outline_reference_def is missing"
    incr failures
  } else {
    lassign [outline_of $outline_reference_def] reference_die reference_pins
    lassign [outline_of $placed_def] placed_die placed_pins
    set moved {}
    dict for {name place} $reference_pins {
      if {![dict exists $placed_pins $name] || [dict get $placed_pins $name] ne $place} {
        lappend moved $name
      }
    }
    dict for {name place} $placed_pins {
      if {![dict exists $reference_pins $name]} {
        lappend moved $name
      }
    }
    verdict reference-outline [expr {$placed_die eq $reference_die && [llength $moved] == 0 && [dict size $placed_pins] > 0}] \
      [format "die %s against %s, %d of %d signal pins moved, added or missing %s (reference %s)" \
        [expr {$placed_die eq $reference_die ? "equal" : "($placed_die)"}] "($reference_die)" \
        [llength $moved] [dict size $reference_pins] [lrange $moved 0 3] $outline_reference_def]
  }
}

# Edge of each signal pin and the pins of each edge in order, west to east
# or south to north.
proc pin_order_of {path} {
  lassign [outline_of $path] die pins
  if {![regexp {^\( 0 0 \) \( (\d+) (\d+) \)$} $die -> die_x die_y]} {
    error "floorplan check: unparsed DIEAREA in $path: $die"
  }
  set edges [dict create]
  dict for {name place} $pins {
    regexp {at \( (-?\d+) (-?\d+) \)} $place -> x y
    set distances [list left $x right [expr {$die_x - $x}] bottom $y top [expr {$die_y - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend edges $edge [list $name [expr {$edge in {left right} ? $y : $x}]]
  }
  set order [dict create]
  foreach edge {left right bottom top} {
    set members {}
    if {[dict exists $edges $edge]} {
      set members [lmap member [lsort -integer -index 1 [dict get $edges $edge]] {lindex $member 0}]
    }
    dict set order $edge $members
  }
  return $order
}

# A revision in a new outline keeps every signal pin on its edge and in its
# order along the edge.
if {[info exists ::env(CHECK_PIN_ORDER_DEF)] && $::env(CHECK_PIN_ORDER_DEF) ne ""} {
  set order_reference_def $::env(CHECK_PIN_ORDER_DEF)
  if {![file isfile $order_reference_def]} {
    puts "FAIL reference-pin-order   $order_reference_def is missing"
    incr failures
  } else {
    set reference_order [pin_order_of $order_reference_def]
    set placed_order [pin_order_of $placed_def]
    set differ {}
    set counted 0
    foreach edge {left right bottom top} {
      set expected [dict get $reference_order $edge]
      set found [dict get $placed_order $edge]
      incr counted [llength $expected]
      if {$expected ne $found} {
        set first 0
        while {[lindex $expected $first] eq [lindex $found $first]} {
          incr first
        }
        lappend differ [format "%s from %s (found %s)" $edge [lindex $expected $first] [lindex $found $first]]
      }
    }
    verdict reference-pin-order [expr {[llength $differ] == 0 && $counted > 0}] \
      [format "%d signal pins, %d edges differ %s (reference %s)" $counted [llength $differ] $differ $order_reference_def]
  }
}

puts [expr {$failures == 0 ? "floorplan check: PASS" : "floorplan check: FAIL ($failures items)"}]
exit [expr {$failures == 0 ? 0 : 1}]
