# =============================================================================
# lef_route_trial.tcl  Parent design routed to every pin of the abstract
# =============================================================================

set check_name "lef route trial"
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

set trial_lef $::env(TRIAL_LEF)
set trial_lib $::env(TRIAL_LIB)
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# -----------------------------------------------------------------------------
# Parent netlist
# -----------------------------------------------------------------------------

# Each signal pin of the block gets a port of the same name on the parent.
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $trial_lef
read_liberty $trial_lib
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  verdict inputs 0 "no macro $design_top in $trial_lef"
  puts "$check_name: FAIL (cannot run)"
  exit 1
}

set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$mterm getName]
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $direction]
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}

set ports {}
set declarations {}
dict for {base bits} $buses {
  lappend ports $base
  if {[llength $bits] == 0} {
    lappend declarations "  [dict get $directions $base] $base;"
    continue
  }
  set numbers [lsort -integer [lmap bit $bits {lindex $bit 0}]]
  lappend declarations "  [lindex $bits 0 1] \[[lindex $numbers end]:[lindex $numbers 0]\] $base;"
}
set netlist $trial_dir/trial_top.v
set channel [open $netlist w]
puts $channel "module trial_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design_top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design trial_top

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The block sits 19.2 um in from each edge, a whole number of track pitches
# on M4 to M9, so that its pins stay on the parent's tracks.
set offset 19.2
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($units) + 2 * $offset}]
set height [expr {[$master getHeight] / double($units) + 2 * $offset}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setOrigin [expr {round($offset * $units)}] [expr {round($offset * $units)}]
$block_inst setPlacementStatus FIRM

set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_top -corner_avoidance 2 -min_distance 0.5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

global_route
set drc_report $trial_dir/trial_drc.rpt
detailed_route -output_drc $drc_report

set nets 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict "routed nets" [expr {[llength $unrouted] == 0}] \
  "[expr {$nets - [llength $unrouted]}] of $nets nets to the block's signal pins routed[expr {[llength $unrouted] ? ", not [lrange $unrouted 0 4]" : ""}]"

if {![file isfile $drc_report]} {
  verdict "router violations" 0 "the router wrote no report"
  puts "$check_name: FAIL (cannot run)"
  exit 1
}
set violations {}
set channel [open $drc_report r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {violation type: (.*)$} $line -> kind]} {
    dict incr violations [string trim $kind]
  }
}
close $channel
set count [tcl::mathop::+ 0 {*}[dict values $violations]]
verdict "router violations" [expr {$count == 0}] \
  "$count[expr {$count ? " ([join [lmap {kind number} $violations {format "%s %d" $kind $number}] {, }])" : ""}]"

write_def $trial_dir/trial_top.def
puts [expr {$failures == 0 ? "$check_name: PASS" : "$check_name: FAIL ($failures items)"}]
exit [expr {$failures == 0 ? 0 : 1}]
