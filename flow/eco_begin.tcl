# =============================================================================
# eco_begin.tcl  Inputs, procedures and routing session of a metal-only ECO
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The reference netlist must come from the patched RTL and the database from
# the base release's own final stage, so a mixed set stops here.
set base_dir     $::env(BASE_LAYOUT_DIR)
set base_odb     $base_dir/6_final.odb
set base_record  $base_dir/6_final.record
set synth_record $::env(NETLIST_RECORD)
check_record $synth_record [concat [list $netlist] $::env(ECO_RTL)]
check_record $base_record [list $sdc_file $base_odb]

read_corner_libraries
read_db $base_odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_start [clock seconds]

# cell, master and place of every instance, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] instances, where one was expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_point {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {inst point} {
  lassign [centre $inst] x y
  return [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A spare is free while its data inputs sit on its group's tie. A gate's
# output drives nothing, while a flop's QN feeds its scan chain.
proc is_free_spare {inst} {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group] || [lsearch -exact $::used $inst] >= 0} {
    return 0
  }
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && !$flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ($net eq "NULL" || [$net getName] ne "spare_g${group}_tie_lo")} {
      return 0
    }
  }
  return 1
}

# nearest free spare of a master
proc take_spare {pattern point change} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || ![is_free_spare $inst]} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [lmap clock [get_property [sta::find_pin [$inst getName]/CLK] clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    set d [distance $inst $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $pattern for $change"
  }
  lappend ::used $best
  dict set ::spare_change $best $change
  dict set ::spare_distance $best $best_distance
  $best setDoNotTouch 0
  return $best
}

# Every net whose pins change loses its wires and is routed again. The hook
# ties, their nets and the spares are dont_touch, which is lifted for the
# edit and set again after it.
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held $net
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::held $inst
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# inversion by cell name
proc inverts {master_name} {
  if {[regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} $master_name]} {
    return 1
  }
  if {[regexp {^(BUF|HB|AND|OR|AO|OA)} $master_name]} {
    return 0
  }
  error "eco: no polarity known for $master_name"
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV)} $master_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# port behind a net, through repeaters
proc port_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return ""
}

# signal inputs of a cell
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}


# Netlist names escape the brackets of the RTL names and append the
# register's kind after a dollar sign.
proc plain_name {name} {
  return [regsub {\$.*$} [string map {\\ ""} $name] ""]
}

proc find_register {rtl_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[plain_name [$inst getName]] eq $rtl_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $rtl_name matches [llength $found] instances, where one was expected"
  }
  return [lindex $found 0]
}

# registers and ports in the fan-in of a pin
proc fanin_starts {iterm} {
  set starts {}
  foreach pin [get_fanin -to [sta::find_pin [pin_name $iterm]] -flat -startpoints_only] {
    lappend starts [plain_name [regsub {/[^/]*$} [get_full_name $pin] ""]]
  }
  return [lsort -unique $starts]
}

proc all_match {names pattern} {
  if {[llength $names] == 0} {
    return 0
  }
  foreach name $names {
    if {![regexp $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Nets of a signal through its repeaters, each with its polarity against the
# signal at the start
proc repeater_tree {net polarity} {
  set tree {}
  set queue [list [list $net $polarity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lappend tree $item
    lassign $item net polarity
    foreach iterm [input_loads $net] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[is_repeater $master_name]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {$polarity ^ [inverts $master_name]}]]
      }
    }
  }
  return $tree
}

# A register's output tree. The flops give only QN, which is 1.
proc output_tree {flop} {
  return [repeater_tree [pin_net $flop QN] 1]
}

# net of a polarity in a tree whose nearest pin is nearest a point
proc nearest_net {tree polarity point} {
  set best ""
  set best_distance 1e9
  foreach item $tree {
    lassign $item net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [$iterm getInst] $point]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net of polarity $polarity in a tree of [llength $tree] nets"
  }
  return [list $best $best_distance]
}

# A signal of one polarity at a point: the nearest net of its tree, with
# buffers on the way where that net's nearest pin is more than a span away.
proc signal_at {tree polarity point change prefix} {
  lassign [nearest_net $tree $polarity $point] net d
  if {$d <= $::buffer_span} {
    puts [format "eco: %s from %s at %.1f um" $change [$net getName] $d]
    return $net
  }
  set nearest ""
  foreach iterm [$net getITerms] {
    if {$nearest eq "" || [distance [$iterm getInst] $point] < [distance [$nearest getInst] $point]} {
      set nearest $iterm
    }
  }
  puts [format "eco: %s from %s at %.1f um, buffered" $change [$net getName] $d]
  return [buffer_route $net [centre [$nearest getInst]] $point $change $prefix]
}

proc connect_gate {gate pins output} {
  foreach {pin net} $pins {
    move_pin [$gate findITerm $pin] $net
  }
  [$gate findITerm Y] connect $output
}

# register and pin of a full pin name, as the RTL names them
proc pin_plain {full_name} {
  return "[plain_name [regsub {/[^/]*$} $full_name ""]]/[lindex [split $full_name /] end]"
}

set used           {}
set touched        {}
set held           {}
set spare_change   [dict create]
set spare_distance [dict create]

# A spare buffer for each span of up to buffer_span um on the way from one
# point to another, the first beside the start
set buffer_span 80.0

proc buffer_route {net from to change prefix} {
  lassign $from x0 y0
  lassign $to x1 y1
  set spans [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::buffer_span))}]
  for {set i 0} {$i < $spans} {incr i} {
    set point [list [expr {$x0 + ($x1 - $x0) * $i / $spans}] [expr {$y0 + ($y1 - $y0) * $i / $spans}]]
    set buffer [take_spare BUF* $point "$change, span [expr {$i + 1}] of $spans"]
    set next [new_net ${prefix}_$i]
    move_pin [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  return $net
}

# Net of the core reset tree, low in reset, nearest a point. The core reset
# leaves its synchronizer as QN, high in reset, and passes the test bypass
# (other inputs from test_mode and rst_n) before its repeaters.
proc core_reset_low {reset_flop point} {
  set net [pin_net $reset_flop QN]
  set polarity 1
  set reset_root ""
  for {set depth 0} {$depth < 8 && $reset_root eq ""} {incr depth} {
    set step ""
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set ports {}
      foreach input [signal_inputs $inst] {
        if {[$input getNet] ne $net} {
          lappend ports [port_behind [$input getNet]]
        }
      }
      set bypass [expr {[llength $ports] > 0 && [lsearch -not -regexp $ports {^(test_mode|rst_n)$}] < 0}]
      if {[is_repeater $master_name] || $bypass} {
        set step [list $inst $master_name $bypass]
      }
    }
    if {$step eq ""} {
      error "eco: the core reset cannot be followed past [$net getName]"
    }
    lassign $step inst master_name bypass
    set net [pin_net $inst Y]
    set polarity [expr {$polarity ^ [inverts $master_name]}]
    if {$bypass} {
      set reset_root $net
    }
  }
  if {$reset_root eq ""} {
    error "eco: no test bypass found after the core reset synchronizer"
  }

  set reset_n ""
  set reset_distance 1e9
  set queue [list [list $reset_root $polarity]]
  set tree_nets 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    incr tree_nets
    if {$polarity == 0} {
      foreach iterm [$net getITerms] {
        set d [distance [$iterm getInst] $point]
        if {$d < $reset_distance} {
          set reset_n $net
          set reset_distance $d
        }
      }
    }
    foreach iterm [input_loads $net] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[is_repeater $master_name]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {$polarity ^ [inverts $master_name]}]]
      }
    }
  }
  if {$reset_n eq ""} {
    error "eco: no net of the core reset tree ($tree_nets nets) is low in reset"
  }
  return [list $reset_n $reset_distance $reset_root $tree_nets]
}

# Loads of each revision tie whose bit the release sets move to the nearest
# high tie.
proc set_revision {revision} {
  set high_ties {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set tie [find_instance u_ring_node.u_revision_tie_$bit]
    if {[string match TIEHI* [[$tie getMaster] getName]]} {
      lappend high_ties $tie
    }
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set tie [find_instance u_ring_node.u_revision_tie_$bit]
    set high [string match TIEHI* [[$tie getMaster] getName]]
    set wanted [expr {($revision >> $bit) & 1}]
    if {$high && !$wanted} {
      error "eco: revision bit $bit is high in the base release and low in this one, which needs a low tie"
    }
    if {$high || !$wanted} {
      continue
    }
    foreach iterm [input_loads [pin_net $tie L]] {
      set nearest [lindex [lsort -real -index 1 [lmap high_tie $high_ties {list $high_tie [distance $high_tie [centre [$iterm getInst]]]}]] 0 0]
      move_pin $iterm [pin_net $nearest H]
      puts "eco: revision bit $bit, [pin_name $iterm] moved to [[pin_net $nearest H] getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Routing session
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
