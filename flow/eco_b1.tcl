# =============================================================================
# eco_b1.tcl  Release B1 on the routed A0, spare cells and metal only
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The reference netlist must come from the patched RTL and the database from
# A0's own final stage, so a mixed set stops here.
set a0_dir       $::env(A0_LAYOUT_DIR)
set a0_odb       $a0_dir/6_final.odb
set a0_record    $a0_dir/6_final.record
set synth_record $::env(NETLIST_RECORD)
check_record $synth_record [concat [list $netlist] $::env(B1_RTL)]
check_record $a0_record [list $sdc_file $a0_odb]

read_corner_libraries
read_db $a0_odb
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

set used           {}
set touched        {}
set held           {}
set spare_change   [dict create]
set spare_distance [dict create]

# -----------------------------------------------------------------------------
# Routing session
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Change sites
# -----------------------------------------------------------------------------

set equal_flop    [find_instance {u_retire.lb_equal_q*}]
set valid_flop    [find_instance {u_retire.lb_valid_q*}]
set event_flop    [find_instance {u_vox_in.overflow_q*}]
set clear_flop    [find_instance {u_ring_node.status_clear_q*}]
set snapshot_flop [find_instance {u_ring_node.snapshot_overflow_q*}]
set flag_tie      [find_instance {u_ring_node.u_overflow_flag_tie}]
set reset_flop    [find_instance {u_core_reset.u_stage2}]

# clear pulse on the kept net status_clear
set clear_net [$block findNet status_clear]
if {$clear_net eq "NULL"} {
  error "eco: the net status_clear is missing"
}
set clear_inversions 1
set net $clear_net
while {[set driver [driver_of $net]] ne "" && [$driver getInst] ne $clear_flop} {
  set master_name [[[$driver getInst] getMaster] getName]
  if {![is_repeater $master_name]} {
    error "eco: status_clear is driven by $master_name, not by the clear register"
  }
  incr clear_inversions [inverts $master_name]
  set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
}
if {$driver eq "" || $clear_inversions % 2 != 0} {
  error "eco: status_clear does not carry the clear pulse"
}

# -----------------------------------------------------------------------------
# Hit test: equal and valid
# -----------------------------------------------------------------------------

# The equal flag's QN feeds the scan chain and the register's own hold mux as
# well as the record logic. Only the loads that reach other endpoints move
# to !(equal & valid); the others keep the plain flag, as the RTL does.
set equal_n [pin_net $equal_flop QN]
set valid_n [pin_net $valid_flop QN]
set equal_d "[$equal_flop getName]/D"
set hit_loads {}
foreach iterm [input_loads $equal_n] {
  set kept 1
  foreach endpoint [get_fanout -from [sta::find_pin [pin_name $iterm]] -endpoints_only] {
    set name [get_full_name $endpoint]
    if {$name ne $equal_d && ![string match */SI $name]} {
      set kept 0
    }
  }
  if {!$kept} {
    lappend hit_loads $iterm
  }
}
if {[llength $hit_loads] == 0} {
  error "eco: the equal flag reaches no record logic"
}
set hit_point [mean_point [concat [list $equal_flop $valid_flop] [lmap iterm $hit_loads {$iterm getInst}]]]

set hit_gate [take_spare OR2* $hit_point "hit test"]
set hit_n [new_net eco_hit_n]
move_pin [$hit_gate findITerm A] $equal_n
move_pin [$hit_gate findITerm B] $valid_n
[$hit_gate findITerm Y] connect $hit_n
foreach iterm $hit_loads {
  move_pin $iterm $hit_n
}
puts "eco: hit test, [llength $hit_loads] loads of [$equal_n getName] on [$hit_gate getName]: [lmap iterm $hit_loads {pin_name $iterm}]"

# -----------------------------------------------------------------------------
# Sticky overflow flag
# -----------------------------------------------------------------------------

# The spare flop holds the flag itself, so QN is its complement:
#   next = !core_reset & (overflow_event | (!status_clear & flag))
#        = reset_n & OAI21(status_clear, flag_n, overflow_event_n)
set event_n [pin_net $event_flop QN]
set flag_flop [take_spare SDFH* [centre $snapshot_flop] "overflow flag"]
set flag_n [pin_net $flag_flop QN]
set hold_gate [take_spare OAI21* [centre $flag_flop] "overflow flag, set and hold"]
set reset_gate [take_spare AND2* [centre $flag_flop] "overflow flag, core reset"]
set flag_hold [new_net eco_flag_hold]
set flag_next [new_net eco_flag_next]
move_pin [$hold_gate findITerm A1] $clear_net
move_pin [$hold_gate findITerm A2] $flag_n
[$hold_gate findITerm Y] connect $flag_hold
move_pin [$reset_gate findITerm A] $flag_hold
move_pin [$flag_flop findITerm D] $flag_next
[$reset_gate findITerm Y] connect $flag_next

# The event crosses the core from vox_in to ring_node, too far for the QN of
# its register to meet the slew limit. Spare buffers cut the route into spans,
# the first beside that register.
set buffer_span 80.0
lassign [centre $event_flop] x0 y0
lassign [centre $hold_gate] x1 y1
set spans [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $buffer_span))}]
set event_net $event_n
for {set i 0} {$i < $spans} {incr i} {
  set point [list [expr {$x0 + ($x1 - $x0) * $i / $spans}] [expr {$y0 + ($y1 - $y0) * $i / $spans}]]
  set buffer [take_spare BUF* $point "overflow event, span [expr {$i + 1}] of $spans"]
  set net [new_net eco_event_n_$i]
  move_pin [$buffer findITerm A] $event_net
  [$buffer findITerm Y] connect $net
  set event_net $net
}
move_pin [$hold_gate findITerm B] $event_net

# The core reset leaves its synchronizer as QN, high in reset, and passes the
# test bypass (other inputs from test_mode and rst_n) before its repeaters.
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
      set d [distance [$iterm getInst] [centre $reset_gate]]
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
move_pin [$reset_gate findITerm B] $reset_n
puts [format "eco: core reset from %s, %d nets in its tree, %s taken at %.1f um" \
  [$reset_root getName] $tree_nets [$reset_n getName] $reset_distance]

# snapshot bit from the flag, not the tie
set tie_net [pin_net $flag_tie L]
set tie_loads [input_loads $tie_net]
if {[llength $tie_loads] == 0} {
  error "eco: the overflow tie drives nothing"
}
set flag_gate [take_spare INVx* [mean_point [concat [list $flag_flop] [lmap iterm $tie_loads {$iterm getInst}]]] "overflow flag to the snapshot"]
set flag [new_net eco_flag]
move_pin [$flag_gate findITerm A] $flag_n
[$flag_gate findITerm Y] connect $flag
foreach iterm $tie_loads {
  move_pin $iterm $flag
}
puts "eco: overflow flag on [$flag_flop getName], [llength $tie_loads] loads of the tie moved: [lmap iterm $tie_loads {pin_name $iterm}]"

# -----------------------------------------------------------------------------
# Revision
# -----------------------------------------------------------------------------

# bits that B1 sets, to the nearest high tie
set revision_b1 0xB1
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
  set wanted [expr {($revision_b1 >> $bit) & 1}]
  if {$high && !$wanted} {
    error "eco: revision bit $bit is high in A0 and low in B1, which needs a low tie"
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

# dont_touch again
foreach object [concat $used $held] {
  $object setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental

# Antennas are mended with metal alone, because a diode or repeater would be a
# new cell.
set drc_file $layout_dir/6_final_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_file -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# violations left
set violations 0
if {[file exists $drc_file]} {
  set channel [open $drc_file r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations router violations"
if {$violations > 0} {
  write_db $layout_dir/6_final_failed.odb
  error "eco: $violations violations left, see $drc_file and 6_final_failed.odb"
}

# every touched net wired
set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] touched nets have no wire: $unrouted"
}

# -----------------------------------------------------------------------------
# Cells against A0
# -----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}
if {[llength $changed] > 0} {
  error "eco: cells differ from A0: [lrange $changed 0 9]"
}
puts "eco: [dict size $start_cells] cells, each with A0's master and place"

# -----------------------------------------------------------------------------
# Database, DEF, netlist and GDS
# -----------------------------------------------------------------------------

set odb_file     $layout_dir/6_final.odb
set def_file     $layout_dir/6_final.def
set verilog_file $layout_dir/6_final.v
write_db  $odb_file
write_def $def_file
write_verilog -remove_cells $fill_masters $verilog_file

set gds_file $layout_dir/6_final.gds
set stream_args [list --def $def_file --tech $klayout_tech --top $design_top \
  --black-box "^$sram_master\$" --out $gds_file]
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef]] {
  lappend stream_args --lef $lef
}
foreach gds $cell_gds_files {
  lappend stream_args --gds $gds
}
set stream_log [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] stream_gds.py] {*}$stream_args 2>@1]
puts [lindex [split [string trim $stream_log] \n] end]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

set spef_file $layout_dir/6_final.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
report_corner_slack "eco"
report_check_types -max_slew -max_capacitance -violators
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $load_violations capacitance violations"
if {$slew_violations + $load_violations > 0} {
  error "eco: the changed nets break the slew or load limits"
}

# Changed paths: into and out of each spare used
set report_file $layout_dir/6_final_eco_timing.rpt
set channel [open $report_file w]
close $channel
foreach inst $used {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set through [list -to [sta::find_pin $name/D]]
    set from [list -from [sta::find_pin $name/CLK]]
  } else {
    set output [sta::find_pin $name/Y]
    set through [list -through $output]
    set from [list -through $output]
  }
  set figures {}
  foreach {corner delay pins} [list slow max $through fast min $through slow max $from fast min $from] {
    set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$pins -group_path_count 1 -sort_by_slack]
    lappend figures [expr {[llength $paths] ? [sta::format_time [[lindex $paths 0] slack] 1] : "none"}]
    report_checks -path_delay $delay -scenes $corner {*}$pins -fields {slew cap fanout} -digits 1 >> $report_file
  }
  lassign $figures setup_in hold_in setup_out hold_out
  puts [format "eco: timing %-26s %-30s setup %8s / %8s ps  hold %8s / %8s ps (in / out)" \
    $name [dict get $spare_change $inst] $setup_in $setup_out $hold_in $hold_out]
  dict set spare_slack $inst $figures
}

# -----------------------------------------------------------------------------
# Spare table and record
# -----------------------------------------------------------------------------

set spares_file $layout_dir/eco_spares.tsv
set channel [open $spares_file w]
puts $channel [join {spare group master change nets distance_um setup_in_ps hold_in_ps setup_out_ps hold_out_ps} \t]
foreach inst $used {
  regexp {^spare_g([0-9]+)_} [$inst getName] -> group
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $channel [join [concat [list [$inst getName] g$group [[$inst getMaster] getName] [dict get $spare_change $inst] \
    [join $nets " "] [format %.1f [dict get $spare_distance $inst]]] [dict get $spare_slack $inst]] \t]
}
close $channel
puts "eco: [llength $used] spare cells used, table in $spares_file"

puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
write_record $layout_dir/6_final.record [concat [corner_entries] \
  [list [list record $a0_record] [list record $synth_record] [list odb $odb_file] [list def $def_file] \
        [list netlist $verilog_file] [list gds $gds_file] [list spef $spef_file] [list table $spares_file]]]
exit
