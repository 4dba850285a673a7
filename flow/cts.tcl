# =============================================================================
# cts.tcl  Clock trees, timing repair at both corners, legalization
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set place_odb $layout_dir/3_place.odb
check_record $layout_dir/3_place.record [list $netlist $sdc_file $place_odb]

read_corner_libraries
read_db $place_odb
read_flow_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set stage_start [clock seconds]

# -----------------------------------------------------------------------------
# Port buffers, scan enable and other high-fanout nets
# -----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own, not logic.
buffer_ports -inputs -outputs

# Timing repair takes out buffers that do not pay. The buffers of the ports
# that a revision's settings name are held, so that those ports still meet a
# buffer after repair.
if {[info exists held_port_buffers]} {
  foreach pattern $held_port_buffers {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
          error "cts: port [$bterm getName] meets [$inst getName], which is no buffer"
        }
        $inst setDoNotTouch 1
        puts "cts: [$inst getName] on port [$bterm getName] held"
      }
    }
  }
}
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The port behind a clock net, through buffers and inverters only, or ""
# where a gate or anything else stands in the way.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off here and hung on the
# register tree below. An SRAM behind a clock gate of its own keeps its gate,
# and the gate's clock pin is taken off instead.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm $sram_clock_pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      $iterm disconnect
      lappend sram_clocks $iterm
      continue
    }
    set gate ""
    if {$net ne "NULL"} {
      set driver [clock_driver $net]
      if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] findITerm CLK]
      }
    }
    if {$gate eq "" || [$gate getNet] eq "NULL" || [[$gate getNet] getName] ne "clk" || [llength [$net getITerms]] != 2} {
      error "cts: [$inst getName]/$sram_clock_pin is neither on clk nor alone behind a gate on clk"
    }
    $gate disconnect
    lappend sram_gates [list $iterm $gate]
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins and [llength $sram_gates] SRAM clock gates taken off clk"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The tool hook may add options of its own tree builder, such as a skew bound.
set clock_tree_options {}
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}

set start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer {*}$clock_tree_options
puts "cts: clock_tree_synthesis took [expr {[clock seconds] - $start}] s"


proc ungated_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each SRAM gets a buffer of its own on the net that feeds the ungated leaf
# nearest its clock pin, so it is clocked with the registers around it. Its
# clock pin loads as much as 25 flops, too much to share a leaf.
set leaf_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set net [$clock_iterm getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [ungated_source $net] ne "clk"} {
    continue
  }
  lassign [$clock_iterm getAvgXY] found x y
  lappend leaf_flops [list [$driver getInst] $x $y]
}
puts "cts: [llength $leaf_flops] flops on ungated leaves"
set sram_sta_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == $sram_clock_pin"] {
  dict set sram_sta_pins [get_full_name $pin] $pin
}
foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach flop $leaf_flops {
    lassign $flop leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_buffer
    }
  }
  if {$best eq ""} {
    error "cts: no leaf for [$inst getName]"
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect $feed
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [dict get $sram_sta_pins "[string map {\\ {}} [$inst getName]]/$sram_clock_pin"] \
    -location [list [microns [expr {$pin_x}]] [microns $pin_y]] -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "cts: %-32s fed from %-24s beside %s, %.1f um off" [$inst getName] [$feed getName] [$best getName] [microns $best_distance]]
}

# A gated SRAM's gate is clocked sram_gate_levels above the nearest ungated
# leaf, with the buffer to the SRAM behind it, so that the gate's delay takes
# the place of a tree level and the SRAM stays in step with the registers
# around it. The gate moves next to the SRAM's clock pin, or with
# sram_gate_place tree next to the tree buffer that it stands beside, with
# the SRAM's buffer, so that the tree's net gains no wire and the SRAM's
# buffer drives the way to the pin. With sram_gate_feed the gate takes its
# clock from a buffer of its own beside that tree buffer, which adds one
# input pin to the tree's net in place of the gate's pin and wire.
foreach pair $sram_gates {
  lassign $pair iterm gate
  set inst [$iterm getInst]
  set gate_inst [$gate getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach flop $leaf_flops {
    lassign $flop leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_buffer
    }
  }
  if {$best eq ""} {
    error "cts: no leaf for [$inst getName]"
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_gate_levels} {incr level} {
    set driver [clock_driver $feed]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "cts: no tree level $level above [$best getName] for [$inst getName]"
    }
    set beside [$driver getInst]
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  if {$sram_gate_place eq "tree"} {
    lassign [$beside getLocation] gate_x gate_y
    set buffer_x [expr {$gate_x + [[$gate_inst getMaster] getWidth]}]
    set buffer_y $gate_y
  } else {
    set gate_x [expr {int($pin_x) - [[$gate_inst getMaster] getWidth]}]
    set gate_y [expr {int($pin_y)}]
    set buffer_x $pin_x
    set buffer_y $pin_y
  }
  $gate_inst setLocation $gate_x $gate_y
  $gate connect $feed
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  if {$sram_gate_feed ne ""} {
    lassign [$beside getLocation] feed_x feed_y
    insert_buffer -buffer_cell $sram_gate_feed -load_pins [get_pins "[string map {\\ {}} [$gate_inst getName]]/CLK"] \
      -location [list [microns $feed_x] [microns $feed_y]] -buffer_name ${name}_feed_clock -net_name ${name}_feed_clock
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [dict get $sram_sta_pins "[string map {\\ {}} [$inst getName]]/$sram_clock_pin"] \
    -location [list [microns $buffer_x] [microns $buffer_y]] -buffer_name ${name}_clock -net_name ${name}_clock
  puts [format "cts: %-32s gate %s fed from %-24s %d levels above %s, %.1f um off" [$inst getName] [$gate_inst getName] \
    [$feed getName] $sram_gate_levels [$best getName] [microns $best_distance]]
}

# A gated clock that the builder left without a buffer gets one, so every
# gate output drives a tree.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    set name [string map {\\ {} . _ [ _ ] _ / _} [$inst getName]]
    insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
      -buffer_name ${name}_tree -net_name ${name}_tree
    incr gate_buffers
  }
}
puts "cts: $gate_buffers gated clocks given a buffer of their own"

# -----------------------------------------------------------------------------
# Scan chains in clock tree order
# -----------------------------------------------------------------------------

# The chains are stitched again along the built tree, so that a flop shifts
# into one on its own leaf or a sibling leaf. Where two clock paths part near
# the root, the 5% derates on the part below take about 10 ps from a bare QN
# to SI path at FF, and hold repair then buffers that link.

# Port and clock cells above a flop, root first
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      error "cts: clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
}

# Tree of the scan flops, with the mean location below each node
set tree_children [dict create]
set tree_flops [dict create]
set tree_sum [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set path [clock_path $inst]
  lassign [$inst getLocation] x y
  foreach node $path {
    lassign [expr {[dict exists $tree_sum $node] ? [dict get $tree_sum $node] : {0 0 0}}] sum_x sum_y count
    dict set tree_sum $node [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }
  for {set i 1} {$i < [llength $path]} {incr i} {
    dict set tree_children [lindex $path [expr {$i - 1}]] [lindex $path $i] 1
  }
  dict lappend tree_flops [lindex $path end] [list $inst $x $y]
}

# Items {name x y} from the nearest to the current point onwards
proc nearest_first {items} {
  set ordered {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] name x y
      set distance [expr {abs($x - $::here_x) + abs($y - $::here_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $i
      }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item name ::here_x ::here_y
    lappend ordered $name
  }
  return $ordered
}

# Depth first, the flops of a leaf before the branches below it
proc walk_tree {node} {
  set order {}
  if {[dict exists $::tree_flops $node]} {
    set order [nearest_first [dict get $::tree_flops $node]]
  }
  if {[dict exists $::tree_children $node]} {
    set branches {}
    foreach child [dict keys [dict get $::tree_children $node]] {
      lassign [dict get $::tree_sum $child] sum_x sum_y count
      lappend branches [list $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach child [nearest_first $branches] {
      set order [concat $order [walk_tree $child]]
    }
  }
  return $order
}

# The walk starts at the scan ports on the south edge.
set scan_port_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set here_x [$scan_port_box xMin]
set here_y [$scan_port_box yMin]
set clk_order [walk_tree clk]
set ring_order [walk_tree ring_clk]

# Leaves of the tree below a node
proc leaves_below {node} {
  set leaves {}
  if {[dict exists $::tree_flops $node]} {
    lappend leaves $node
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict keys [dict get $::tree_children $node]] {
      set leaves [concat $leaves [leaves_below $child]]
    }
  }
  return $leaves
}

# Chains that leave their scan inputs and return to their scan outputs. The
# flops nearest the ports, two a chain, are set aside as the chains' first
# and last flops. The other leaves of the clock are taken in order of their
# angle seen from the ports and cut into chains of equal length. Each chain
# runs out through the leaves of one half of its wedge, nearest first, and
# back through the other half, farthest first. The flops of a leaf stay
# together. A synchronizer's first stage never ends a chain.
# The flops nearest the scan ports of a clock, two a chain, in order of their
# angle seen from the ports
proc end_flops {root first count} {
  set block [ord::get_db_block]
  set port_x 0.0
  set port_y 0.0
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set port_x [expr {$port_x + [$box xMin] / double($count)}]
    set port_y [expr {$port_y + [$box yMin] / double($count)}]
  }
  set candidates {}
  foreach leaf [leaves_below $root] {
    foreach flop [dict get $::tree_flops $leaf] {
      lassign $flop inst x y
      if {![string match $::synchronizer_first [$inst getName]]} {
        lappend candidates [list $flop [expr {abs($x - $port_x) + abs($y - $port_y)}] [expr {atan2($y - $port_y, $x - $port_x)}]]
      }
    }
  }
  set flops {}
  foreach item [lsort -real -index 2 [lrange [lsort -real -index 1 $candidates] 0 [expr {2 * $count - 1}]]] {
    lappend flops [lindex $item 0]
  }
  return [list $port_x $port_y $flops]
}

proc port_chains {root first count} {
  lassign [end_flops $root $first $count] port_x port_y end_flops
  set taken [dict create]
  foreach flop $end_flops {
    dict set taken [[lindex $flop 0] getName] 1
  }

  set ordered {}
  foreach leaf [leaves_below $root] {
    set sum_x 0.0
    set sum_y 0.0
    set rest {}
    foreach flop [dict get $::tree_flops $leaf] {
      lassign $flop inst x y
      if {![dict exists $taken [$inst getName]]} {
        lappend rest $flop
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $rest] == 0} {
      continue
    }
    set x [expr {$sum_x / [llength $rest] - $port_x}]
    set y [expr {$sum_y / [llength $rest] - $port_y}]
    lappend ordered [list $leaf [expr {atan2($y, $x)}] [expr {hypot($x, $y)}] $rest]
  }
  set members_all {}
  foreach item [lsort -real -index 1 $ordered] {
    lassign $item leaf angle distance rest
    foreach flop $rest {
      lappend members_all [list $leaf $angle $distance $flop]
    }
  }

  set chains {}
  set per_chain [expr {int(ceil(double([llength $members_all]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $members_all [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Leaf groups of the chain, in angle order
    set groups {}
    set current ""
    foreach member $members {
      lassign $member leaf angle distance flop
      if {$leaf ne $current} {
        if {$current ne ""} {
          lappend groups [list $current $group_distance $group_flops]
        }
        set current $leaf
        set group_distance $distance
        set group_flops {}
      }
      lappend group_flops $flop
    }
    if {$current ne ""} {
      lappend groups [list $current $group_distance $group_flops]
    }

    set outward {}
    set inward {}
    set count_out 0
    foreach group $groups {
      if {$count_out < [llength $members] / 2} {
        lappend outward $group
      } else {
        lappend inward $group
      }
      incr count_out [llength [lindex $group 2]]
    }

    lassign [lindex $end_flops [expr {2 * $chain}]] head ::here_x ::here_y
    lassign [lindex $end_flops [expr {2 * $chain + 1}]] tail
    set order [list $head]
    foreach group [concat [lsort -real -index 1 $outward] [lsort -real -decreasing -index 1 $inward]] {
      set order [concat $order [nearest_first [lindex $group 2]]]
    }
    lappend order $tail
    lappend chains [expr {$first + $chain}] $order
  }
  return $chains
}

# Chains in clock tree order between the flops nearest the scan ports. Every
# link but a chain's first and last then stays within a leaf or between
# sibling leaves, and each chain still starts and ends beside its ports. A
# chain takes the end flops nearest to the first and last flop of its part of
# the order.
proc tree_chains_ended {root order first count} {
  lassign [end_flops $root $first $count] port_x port_y ends
  set taken [dict create]
  foreach flop $ends {
    dict set taken [[lindex $flop 0] getName] 1
  }
  set body {}
  foreach inst $order {
    if {![dict exists $taken [$inst getName]]} {
      lappend body $inst
    }
  }
  set chains {}
  set per_chain [expr {int(ceil(double([llength $body]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $body [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set picked {}
    foreach inst [list [lindex $members 0] [lindex $members end]] {
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 1e18
      foreach flop $ends {
        lassign $flop end_inst end_x end_y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $flop
        }
      }
      set ends [lsearch -all -inline -not -exact $ends $best]
      lappend picked [lindex $best 0]
    }
    lappend chains [expr {$first + $chain}] [concat [lindex $picked 0] $members [lindex $picked 1]]
  }
  return $chains
}

# Chains of equal length in clock tree order, leaving and returning to the
# scan ports, or in tree order between end flops beside the ports
if {$scan_order eq "ports"} {
  set chains [concat [port_chains clk 0 $scan_chains_clk] [port_chains ring_clk $scan_chain_ring 1]]
} elseif {$scan_order eq "ports_tree"} {
  set chains [concat [tree_chains_ended clk $clk_order 0 $scan_chains_clk] \
                     [tree_chains_ended ring_clk $ring_order $scan_chain_ring 1]]
} else {
  set chains {}
  set per_chain [expr {int(ceil(double([llength $clk_order]) / $scan_chains_clk))}]
  for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    lappend chains $chain [lrange $clk_order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  lappend chains $scan_chain_ring $ring_order
}

# Loads of a net, ports left out
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Head net after the scan input's buffer, and the pin that takes the last QN
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set head ""
  set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$head eq "" && [llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set tail ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$tail eq ""} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      error "cts: scan_out\[$chain\] is not reached through buffers"
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    # Repair can hang functional loads on a buffer of the last QN. The walk
    # stops below such a buffer, so that only the chain's own cells move to
    # the new last flop.
    set source [clock_driver [$input getNet]]
    if {$source ne "" && ([string match SDFH* [[[$source getInst] getMaster] getName]] ||
                          [load_count [$input getNet]] > 1)} {
      set tail $input
    }
    set net [$input getNet]
  }
  if {$head eq ""} {
    error "cts: scan_in\[$chain\] reaches no scan input"
  }
  return [list $head $tail]
}

# The ends are found before any link changes, because a chain's first flop
# may move to another chain.
set ends [dict create]
foreach {chain flops} $chains {
  dict set ends $chain [chain_ends $chain]
}

set freed {}
foreach {chain flops} $chains {
  # A chain never ends on a synchronizer's first stage.
  if {[string match $synchronizer_first [[lindex $flops end] getName]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $synchronizer_first [[lindex $flops $i] getName]]} {
        set moved [lindex $flops $i]
        set flops [lreplace $flops $i $i]
        lappend flops $moved
        break
      }
    }
  }

  lassign [dict get $ends $chain] previous tail
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend freed [[$si getNet] getName]
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$inst getName]_qn]
    }
    set previous [$qn getNet]
  }
  lappend freed [[$tail getNet] getName]
  $tail disconnect
  $tail connect $previous
  set ends_um {}
  foreach {port flop} [list "scan_in\[$chain\]" [lindex $flops 0] "scan_out\[$chain\]" [lindex $flops end]] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lassign [$flop getLocation] x y
    lappend ends_um [microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
  }
  puts [format "cts: chain %d  %d flops in %s order, first %.1f um from its scan input, last %.1f um from its scan output" \
    $chain [llength $flops] $scan_order {*}$ends_um]
}

# Buffers that fed only the old links go.
set removed 0
while {[llength $freed] > 0} {
  set freed [lassign $freed name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [clock_driver $net]
  if {[load_count $net] > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set cell [$driver getInst]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
}
puts "cts: $removed buffers of the old links removed"

# -----------------------------------------------------------------------------
# Timing repair on the built tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_flow_sdc $sdc_file
estimate_parasitics -placement
report_corner_slack "cts before repair"

set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_options {}
if {$hold_setup_margin ne ""} {
  lappend hold_options -setup_margin $hold_setup_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: repair and legalization took [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report_file $layout_dir/4_cts_timing.rpt
report_corner_slack "cts"
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file

report_clock_arrivals "cts"
report_cts -out_file $layout_dir/4_cts_tree.rpt

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

puts "cts: [llength [$block getInsts]] instances"
puts "cts: stage took [expr {[clock seconds] - $stage_start}] s"
set odb_file $layout_dir/4_cts.odb
set def_file $layout_dir/4_cts.def
write_db  $odb_file
write_def $def_file
write_record $layout_dir/4_cts.record [concat [corner_entries] \
  [list [list record $layout_dir/3_place.record] [list odb $odb_file] [list def $def_file]]]
exit
