# =============================================================================
# path_stages.tcl  Worst setup path of each class, split into stages
# =============================================================================

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "path stages: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set netlist_file  [setting STAGES_NETLIST]
set spef_file     [setting STAGES_SPEF]
set sdc_file      [setting STAGES_SDC]
set report_file   [setting STAGES_REPORT]
set label         [setting STAGES_LABEL kmb]
set target_clock  [setting STAGES_TARGET_CLOCK clk]
set target_period [setting STAGES_TARGET_PERIOD none]
set def_file      [setting STAGES_DEF none]

foreach file [list $netlist_file $spef_file $sdc_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {$def_file ne "none" && ![file isfile $def_file]} {
  fail "$def_file is missing"
}
file delete -force $report_file

# Instance and port patterns of each class. A revision's settings replace
# some of them by key, and STAGES_PATTERNS any of them, which the bad-input
# run uses.
set patterns [dict create \
  sram        g_bank*.u_bank.u_set*.u_ram \
  context     g_ctx*.u_ctx.* \
  probe       u_probe_gen.* \
  bank        g_bank*.u_bank.* \
  top_levels  u_top_levels.* \
  sort        u_radix_sort.* \
  vox_inputs  {s_vox_tvalid s_vox_tdata* s_vox_tkeep* s_vox_tlast} \
  vox_ready   s_vox_tready \
  map_ready   m_map_tready \
  map_outputs {m_map_tvalid m_map_tdata* m_map_tkeep* m_map_tlast} \
  ring_inputs {ring_in_valid ring_in_data*} \
  ring_outputs {ring_out_valid ring_out_data*} \
  sram_gates  g_bank*.g_set*.u_gate.u_icg]
foreach {key value} $stage_patterns {
  dict set patterns $key $value
}
if {[info exists ::env(STAGES_PATTERNS)]} {
  foreach {key value} $::env(STAGES_PATTERNS) {
    if {![dict exists $patterns $key]} {
      fail "STAGES_PATTERNS names $key, which is no pattern of this script"
    }
    dict set patterns $key $value
  }
}

set classes {
  cycle1         "Bank step cycle 1, SRAM read to the context and probe registers"
  cycle1_address "Bank step cycle 1, return address and arrival to the contexts"
  cycle2_sram    "Bank step cycle 2, context request to the SRAM inputs"
  cycle2_bus     "Bank step cycle 2, word on the bus to the SRAM inputs"
  cycle2_arbiter "Bank step cycle 2, registers to the arbiter and return-address registers"
  top_levels     "Top levels, registers to their registers"
  sort           "Radix sort, registers to its registers"
  sort_sram      "Radix sort, its registers to the SRAM inputs"
  vox_in         "Voxel input ports to registers"
  vox_ready      "Registers to s_vox_tready"
  map_ready      "m_map_tready to registers"
  map_out        "Registers to the map output ports"
  ring_in        "Ring input ports to registers"
  ring_out       "Registers to the ring output ports"
  block          "Whole block, clk paths"
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

suppress_msg 1212
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}
if {[catch {
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_verilog $netlist_file
  link_design $design_top
} message]} {
  fail "design: $message"
}

if {[catch {read_spef $spef_file} message]} {
  fail "$spef_file: $message"
}
# A SPEF of another layout leaves drivers without parasitics and reads
# optimistic, so every driver with a load must be annotated. Unused outputs,
# spare cells and unread input bits have no wire and are let through.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation report not understood: $annotation"
}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  fail "parasitic annotation report lists $listed of $unannotated unannotated drivers"
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers have no parasitics in $spef_file, such as [lrange $loaded 0 2]"
}

# Only a netlist with SRAM clock gates (E0) has their class.
if {[llength [get_cells -quiet [dict get $patterns sram_gates]]] > 0} {
  lappend classes sram_gate "SRAM clock gates, registers to their enables"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file: $message"
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

# -----------------------------------------------------------------------------
# Selections
# -----------------------------------------------------------------------------

proc pattern {key} {
  return [dict get $::patterns $key]
}

proc matching {objects key} {
  set found {}
  foreach object $objects {
    foreach expression [pattern $key] {
      if {[string match $expression [get_full_name $object]]} {
        lappend found $object
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "pattern $key ([pattern $key]) matches nothing"
  }
  return $found
}

proc is_sram {instance} {
  return [expr {[get_property $instance ref_name] eq $::sram_master}]
}

# Register pins of the flops whose instance matches, SRAMs left out.
proc register_pins {key kind} {
  set pins {}
  foreach pin [all_registers -$kind] {
    set instance [$pin instance]
    if {![is_sram $instance]} {
      lappend pins $pin
    }
  }
  set found {}
  foreach expression [pattern $key] {
    foreach pin $pins {
      if {[string match $expression [get_full_name [$pin instance]]]} {
        lappend found $pin
      }
    }
  }
  if {[llength $found] == 0} {
    error "pattern $key ([pattern $key]) matches no register"
  }
  return $found
}

proc sram_pins {kind} {
  set srams [matching [get_cells -filter "ref_name == $::sram_master" *] sram]
  set found {}
  foreach instance $srams {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set is_clock [expr {[get_name $pin] eq $::sram_clock_pin}]
      if {($kind eq "clock") == $is_clock} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc ports {key} {
  set found {}
  foreach expression [pattern $key] {
    lappend found {*}[get_ports -quiet $expression]
  }
  if {[llength $found] == 0} {
    error "pattern $key ([pattern $key]) matches no port"
  }
  return $found
}

proc class_arguments {class} {
  switch $class {
    cycle1 {
      return [list -from [sram_pins clock] \
                -to [concat [register_pins context data_pins] [register_pins probe data_pins]]]
    }
    cycle1_address {
      return [list -from [concat [register_pins bank clock_pins] [register_pins context clock_pins]] \
                -to [register_pins context data_pins]]
    }
    cycle2_sram {
      return [list -from [register_pins context clock_pins] -to [sram_pins data]]
    }
    cycle2_bus {
      return [list -from [register_pins bank clock_pins] -to [sram_pins data]]
    }
    cycle2_arbiter {
      return [list -from [all_registers -clock_pins] -to [register_pins bank data_pins]]
    }
    top_levels {
      return [list -from [all_registers -clock_pins] -to [register_pins top_levels data_pins]]
    }
    sort {
      return [list -from [all_registers -clock_pins] -to [register_pins sort data_pins]]
    }
    sort_sram {
      return [list -from [register_pins sort clock_pins] -to [sram_pins data]]
    }
    vox_in {
      return [list -from [ports vox_inputs]]
    }
    vox_ready {
      return [list -to [ports vox_ready]]
    }
    map_ready {
      return [list -from [ports map_ready]]
    }
    map_out {
      return [list -to [ports map_outputs]]
    }
    ring_in {
      return [list -from [ports ring_inputs]]
    }
    ring_out {
      return [list -to [ports ring_outputs]]
    }
    sram_gate {
      return [list -to [get_pins -of_objects [get_cells [pattern sram_gates]] -filter "direction == input && name == ENA"]]
    }
    block {
      return [list -path_group $::target_clock]
    }
  }
  error "no selection for $class"
}

# -----------------------------------------------------------------------------
# Path records
# -----------------------------------------------------------------------------

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The property is in the library's time unit, ps for this kit.
proc clock_period {name} {
  return [get_property [get_clocks $name] period]
}

proc worst_path {arguments} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# The timer's own report gives the launch clock arrival, uncertainty and
# pessimism removal, which the path objects do not carry.
proc report_lines {path_end} {
  with_output_to_variable text [list sta::report_path_end $path_end]
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(\S.*?)\s*$} $line -> delay time description]} {
      lappend lines [list $delay $time $description]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time|slack)} $line -> time description]} {
      lappend lines [list "" $time $description]
    }
  }
  return $lines
}

# One dict a path: its points {pin edge arrival instance master, and the pin
# and instance objects}, clock figures, setup or external delay and slack.
proc path_record {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      set cell ""
      set instance ""
      set master port
    } else {
      set cell [$pin instance]
      set instance [get_full_name $cell]
      set master [get_property $cell ref_name]
    }
    lappend points [list [get_full_name $pin] [$point edge] [ps [$point arrival]] $instance $master $pin $cell]
  }

  set lines [report_lines $path_end]
  set first [lindex $points 0 0]
  set start_index -1
  set arrival_index -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set description [lindex $lines $index 2]
    if {$start_index < 0 && [string first "$first (" $description] == 0} {
      set start_index $index
    }
    if {$description eq "data arrival time"} {
      set arrival_index $index
      break
    }
  }
  if {$start_index < 1 || $arrival_index < 0} {
    error "the timing report of the path from $first was not understood"
  }

  set launch_edge [lindex $lines 0 1]
  set before [lindex $lines [expr {$start_index - 1}]]
  set external_in 0.0
  if {[lindex $before 2] eq "input external delay"} {
    set external_in [lindex $before 0]
  }
  set launch_latency [expr {[lindex $before 1] - $external_in - $launch_edge}]
  set clock_to_output [expr {[lindex $points 0 2] - [lindex $before 1]}]

  set capture_edge ""
  set uncertainty 0.0
  set pessimism 0.0
  foreach line [lrange $lines [expr {$arrival_index + 1}] end] {
    lassign $line delay time description
    if {$capture_edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      set capture_edge $time
    }
    switch -- $description {
      "clock uncertainty"             { set uncertainty [expr {-$delay}] }
      "clock reconvergence pessimism" { set pessimism $delay }
    }
  }
  if {$capture_edge eq ""} {
    error "no capture edge in the timing report of the path from $first"
  }

  set record [dict create \
    points          $points \
    start           [get_full_name [get_property $path_end startpoint]] \
    end             [get_full_name [get_property $path_end endpoint]] \
    capture_clock   [get_name [get_property $path_end endpoint_clock]] \
    output_delay    [$path_end is_output_delay] \
    launch_edge     $launch_edge \
    capture_edge    $capture_edge \
    launch_latency  $launch_latency \
    external_in     $external_in \
    clock_to_output $clock_to_output \
    capture_latency [ps [$path_end target_clk_delay]] \
    margin          [ps [$path_end margin]] \
    uncertainty     $uncertainty \
    pessimism       $pessimism \
    arrival         [ps [$path_end data_arrival_time]] \
    required        [ps [$path_end data_required_time]] \
    slack           [ps [$path_end slack]]]

  # The parts must add up to the timer's own figures.
  set required [expr {$capture_edge + [dict get $record capture_latency] - $uncertainty + $pessimism - [dict get $record margin]}]
  set arrival [expr {$launch_edge + $launch_latency + $external_in + $clock_to_output + [lindex $points end 2] - [lindex $points 0 2]}]
  if {abs($required - [dict get $record required]) > 0.01 || abs($arrival - [dict get $record arrival]) > 0.01} {
    error [format "stages of the path from %s do not add up (required %.3f against %.3f, arrival %.3f against %.3f)" \
      $first $required [dict get $record required] $arrival [dict get $record arrival]]
  }
  return $record
}

# The same start pin and end pin, for timing the path again. A -through for
# every pin would pin the path down, but takes the timer far too long, so the
# pins are compared afterwards instead.
proc same_ends {record} {
  set first [lindex [dict get $record points] 0]
  set last [lindex [dict get $record points] end]
  set through [expr {[lindex $first 1] eq "^" ? "-rise_through" : "-fall_through"}]
  set to [expr {[lindex $last 1] eq "^" ? "-rise_to" : "-fall_to"}]
  if {[lindex $first 6] eq ""} {
    return [list -from [lindex $first 5] $to [lindex $last 5]]
  }
  return [list -from [lindex $first 6] $through [lindex $first 5] $to [lindex $last 5]]
}

proc pin_names {record} {
  return [lmap point [dict get $record points] {lindex $point 0}]
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Cells without hierarchy are named by kind: the layout flow's buffers and
# repair logic, or the netlist's top-level gates.
proc unit {instance master} {
  if {$master eq "port"} {
    return port
  }
  if {$master eq $::sram_master} {
    return SRAM
  }
  set dot [string last . $instance]
  if {$dot > 0} {
    return [string range $instance 0 [expr {$dot - 1}]]
  }
  switch -regexp -- $instance {
    {^hold}                       { return "hold buffers" }
    {^(rebuffer|split|load_slew)} { return "repair buffers" }
    {^remap}                      { return "repair logic" }
    {^(input|output)[0-9]}        { return "port buffers" }
  }
  return "top level"
}

proc vt {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Stages in path order: {name delay cells R L SL first_point last_point}.
# A wire between two units is a stage of its own, and a wire within a unit
# belongs to it. Repair cells and top-level gates, which have no hierarchy,
# count with the unit on both sides of them.
proc stages {record} {
  set points [dict get $record points]
  set units [lmap point $points {unit [lindex $point 3] [lindex $point 4]}]

  # cells without hierarchy
  set foldable {"repair buffers" "repair logic" "top level"}
  set index 0
  while {$index < [llength $units]} {
    if {[lindex $units $index] ni $foldable} {
      incr index
      continue
    }
    set last $index
    while {$last + 1 < [llength $units] && [lindex $units [expr {$last + 1}]] in $foldable} {
      incr last
    }
    set before [expr {$index > 0 ? [lindex $units [expr {$index - 1}]] : ""}]
    set after [expr {$last + 1 < [llength $units] ? [lindex $units [expr {$last + 1}]] : ""}]
    if {$before eq $after && $before ni {"" port SRAM}} {
      for {set fold $index} {$fold <= $last} {incr fold} {
        lset units $fold $before
      }
    }
    set index [expr {$last + 1}]
  }

  # arcs into stages
  set stages {}
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [lindex $points [expr {$index - 1}]]
    set to [lindex $points $index]
    set delay [expr {[lindex $to 2] - [lindex $from 2]}]
    set from_unit [lindex $units [expr {$index - 1}]]
    set to_unit [lindex $units $index]
    set is_cell [expr {[lindex $from 3] ne "" && [lindex $from 3] eq [lindex $to 3]}]
    if {$is_cell || $from_unit eq $to_unit} {
      set name $to_unit
    } else {
      set name "wire, $from_unit to $to_unit"
    }
    if {[llength $stages] && [lindex $stages end 0] eq $name} {
      set stage [lindex $stages end]
      lset stage 1 [expr {[lindex $stage 1] + $delay}]
      lset stage 7 $index
      set stages [lrange $stages 0 end-1]
    } else {
      set stage [list $name $delay 0 0 0 0 [expr {$index - 1}] $index]
    }
    if {$is_cell} {
      lset stage 2 [expr {[lindex $stage 2] + 1}]
      switch [vt [lindex $to 4]] {
        R  { lset stage 3 [expr {[lindex $stage 3] + 1}] }
        L  { lset stage 4 [expr {[lindex $stage 4] + 1}] }
        SL { lset stage 5 [expr {[lindex $stage 5] + 1}] }
      }
    }
    lappend stages $stage
  }
  return $stages
}

# Endpoints of the class whose slack would be negative at the target period
# with the same delays, counted by unit with the copies taken together, and
# the Vt of the cells in their fan-in, the clock network left out.
# {units {unit count} cone {R count L count SL count}}
proc short_endpoints {arguments clock} {
  if {$::target_period eq "none"} {
    return ""
  }
  set shift [expr {$clock eq $::target_clock ? [clock_period $clock] - $::target_period : 0.0}]
  set units [dict create]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $shift {*}$arguments] {
    set pin [get_property $path_end endpoint]
    lappend ends $pin
    if {[$pin is_top_level_port]} {
      set name port
    } else {
      set cell [$pin instance]
      set name [unit [get_full_name $cell] [get_property $cell ref_name]]
    }
    dict incr units [regsub -all {\[\d+\]} $name {[*]}]
  }
  set cone [dict create R 0 L 0 SL 0]
  if {[llength $ends]} {
    foreach cell [get_fanin -to $ends -flat -only_cells -trace_arcs timing] {
      set clocked 0
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
          set clocked 1
        }
      }
      set flavour [vt [get_property $cell ref_name]]
      if {!$clocked && $flavour ne ""} {
        dict incr cone $flavour
      }
    }
  }
  return [dict create units $units cone $cone]
}

# -----------------------------------------------------------------------------
# Vt of the path's cells
# -----------------------------------------------------------------------------

# Slack between the same ends with every standard cell of the path moved to
# a faster Vt: from RVT to LVT, or from RVT and LVT to SLVT. Hold buffers keep
# their Vt, because their delay is what they are there for. The cells are put
# back afterwards. {slack cells_moved record}, where the record is that of the
# faster path if it takes the same pins, else empty.
proc slack_in_vt {record flavour} {
  set slower [dict get {L {R} SL {R L}} $flavour]
  set moved {}
  foreach point [dict get $record points] {
    set cell [lindex $point 6]
    set master [lindex $point 4]
    if {$cell eq "" || [dict exists $moved $cell] || [unit [lindex $point 3] $master] eq "hold buffers"
        || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem current] || $current ni $slower} {
      continue
    }
    set target [get_lib_cells -quiet */$stem$flavour]
    if {$target eq ""} {
      continue
    }
    dict set moved $cell $master
    replace_cell $cell $target
  }
  set path_end [worst_path [same_ends $record]]
  set slack ""
  set faster ""
  if {$path_end ne ""} {
    set slack [ps [$path_end slack]]
    if {![catch {path_record $path_end} again] && [pin_names $again] eq [pin_names $record]} {
      set faster $again
    }
  }
  dict for {cell master} $moved {
    replace_cell $cell [get_lib_cells */$master]
  }
  if {$slack eq ""} {
    error "the path is not found again with its cells in $flavour"
  }
  return [list $slack [dict size $moved] $faster]
}

# -----------------------------------------------------------------------------
# Placement for the spans
# -----------------------------------------------------------------------------

# Pin centres of the SRAM in its own frame, from the first shape of each pin
# in its LEF.
proc sram_pin_centres {} {
  set channel [open $::sram_lef r]
  set width ""
  set pin ""
  set centres [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
      continue
    }
    if {$pin ne "" && ![dict exists $centres $pin]
        && [regexp {^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> x1 y1 x2 y2]} {
      dict set centres $pin [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
  close $channel
  if {$width eq ""} {
    error "$::sram_lef has no SIZE"
  }
  return [list $width $height $centres]
}

# Locations in um of the instances and ports named, from the DEF.
proc read_locations {def_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set locations [dict create]
  set channel [open $def_file r]
  set section ""
  set port ""
  set units 1000.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
      continue
    }
    if {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|PINS)} $line -> ended]} {
      set section ""
      if {$ended eq "PINS"} {
        break
      }
      continue
    }
    if {$section eq "COMPONENTS"
        && [regexp {^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set locations $name [list [expr {$x / $units}] [expr {$y / $units}] $orient $master]
      }
      continue
    }
    if {$section eq "PINS"} {
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set port [string map {\\ {}} $name]
      }
      if {$port ne "" && [dict exists $wanted $port]
          && [regexp {(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> kind x y]} {
        dict set locations $port [list [expr {$x / $units}] [expr {$y / $units}] N port]
      }
    }
  }
  close $channel
  return $locations
}

proc pin_location {point} {
  lassign $point pin edge arrival instance master
  set key [expr {$instance eq "" ? $pin : $instance}]
  if {![dict exists $::locations $key]} {
    return ""
  }
  lassign [dict get $::locations $key] x y orient
  if {$master ne $::sram_master} {
    return [list $x $y]
  }
  lassign $::sram_frame width height centres
  set name [string range $pin [expr {[string last / $pin] + 1}] end]
  if {![dict exists $centres $name]} {
    return ""
  }
  lassign [dict get $centres $name] pin_x pin_y
  switch $orient {
    N  { return [list [expr {$x + $pin_x}] [expr {$y + $pin_y}]] }
    FN { return [list [expr {$x + $width - $pin_x}] [expr {$y + $pin_y}]] }
    FS { return [list [expr {$x + $pin_x}] [expr {$y + $height - $pin_y}]] }
    S  { return [list [expr {$x + $width - $pin_x}] [expr {$y + $height - $pin_y}]] }
  }
  return ""
}

proc span {record first last} {
  if {![info exists ::locations]} {
    return ""
  }
  set points [dict get $record points]
  set from [pin_location [lindex $points $first]]
  set to [pin_location [lindex $points $last]]
  if {$from eq "" || $to eq ""} {
    return ""
  }
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# -----------------------------------------------------------------------------
# Worst path of each class, with the sign-off derates
# -----------------------------------------------------------------------------

set derated [dict create]
foreach {class title} $classes {
  if {[catch {class_arguments $class} arguments]} {
    fail "$class: $arguments"
  }
  set path_end [worst_path $arguments]
  if {$path_end eq ""} {
    fail "$class: no constrained path"
  }
  if {[catch {path_record $path_end} record]} {
    fail "$class: $record"
  }
  dict set record short [short_endpoints $arguments [dict get $record capture_clock]]
  foreach flavour {L SL} {
    if {[catch {slack_in_vt $record $flavour} result]} {
      fail "$class: $result"
    }
    dict set record vt_$flavour $result
  }
  dict set derated $class $record
  puts [format "path stages: %-15s %8.1f ps  %s -> %s" $class [dict get $record slack] \
    [dict get $record start] [dict get $record end]]
}

# -----------------------------------------------------------------------------
# The same paths with library delays
# -----------------------------------------------------------------------------

unset_timing_derate
set library [dict create]
foreach {class title} $classes {
  set record [dict get $derated $class]
  set path_end [worst_path [same_ends $record]]
  if {$path_end eq ""} {
    fail "$class: the path is not found again without derates"
  }
  if {[catch {path_record $path_end} again]} {
    fail "$class: $again"
  }
  if {[pin_names $again] ne [pin_names $record]} {
    fail "$class: without derates the worst path from [dict get $record start] to [dict get $record end] takes other pins"
  }
  dict set library $class $again
}

# -----------------------------------------------------------------------------
# Placement of the path's cells
# -----------------------------------------------------------------------------

if {$def_file ne "none"} {
  set names {}
  foreach {class title} $classes {
    foreach point [dict get $derated $class points] {
      lappend names [expr {[lindex $point 3] eq "" ? [lindex $point 0] : [lindex $point 3]}]
    }
  }
  if {[catch {
    set sram_frame [sram_pin_centres]
    set locations [read_locations $def_file [lsort -unique $names]]
  } message]} {
    fail "placement: $message"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc at_target {record} {
  if {$::target_period eq "none"} {
    return ""
  }
  set slack [dict get $record slack]
  if {[dict get $record capture_clock] ne $::target_clock} {
    return $slack
  }
  return [expr {$slack - ([clock_period $::target_clock] - $::target_period)}]
}

proc short_count {record} {
  if {$::target_period eq "none"} {
    return ""
  }
  return [tcl::mathop::+ 0 {*}[dict values [dict get $record short units]]]
}

proc figure {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]
}

proc row {channel name cells flavours span values} {
  lassign $values derated library faster
  puts $channel [format "  %-58s %5s %-10s %7s %9s %9s %9s" $name $cells $flavours [figure $span] \
    [figure $derated] [figure $library] [figure $faster]]
}

# One figure of the path as timed with the derates, without them, and with
# its cells in SLVT: a key of the records, or an expression over them.
proc values {expression} {
  set found {}
  foreach record [list $::record $::nominal $::faster] {
    if {$record eq ""} {
      lappend found ""
      continue
    }
    lappend found [expr [regsub -all {\$(\w+)} $expression {[dict get $record \1]}]]
  }
  return $found
}

# Vt of the block's standard cells, taps and fill left out
set block_vt [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set flavour [vt $master]
  if {$flavour ne "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr block_vt $flavour
  }
}
set block_cells [tcl::mathop::+ {*}[dict values $block_vt]]

set channel [open $report_file w]
puts $channel "Path stages of $label"
puts $channel "netlist  $netlist_file"
puts $channel "spef     $spef_file"
puts $channel "sdc      $sdc_file"
puts $channel "def      $def_file"
puts $channel [format "cells    %d, RVT %d, LVT %d, SLVT %d (%.2f%%)" $block_cells [dict get $block_vt R] \
  [dict get $block_vt L] [dict get $block_vt SL] [expr {100.0 * [dict get $block_vt SL] / $block_cells}]]
puts $channel [format "period   %s %.1f ps%s" $target_clock [clock_period $target_clock] \
  [expr {$target_period eq "none" ? "" : ", slack also given at $target_period ps with the same delays"}]]
puts $channel ""
puts $channel "Delays are SS late with the sign-off derates. The library column times the same"
puts $channel "pins again with the derates off. The stages, setup or external delay, less the"
puts $channel "capture latency and the pessimism removal, plus uncertainty and slack, make up"
puts $channel "the period. A port path counts from the latency of the reference register of its"
puts $channel "delay. Span is the Manhattan distance in um between the first and last pin of a"
puts $channel "stage. Repair cells and top-level gates, which have no hierarchy, count with the"
puts $channel "unit on both sides of them. The LVT and SLVT columns give the slack between the same"
puts $channel "ends with the path's standard cells moved to that Vt where they are slower, and"
puts $channel "a class's SLVT column its stages where that path keeps its pins."
if {$target_period ne "none"} {
  puts $channel "Short counts the endpoints of the class that would miss $target_period ps with the same"
  puts $channel "delays."
}
puts $channel ""

set at_heading [expr {$target_period eq "none" ? "" : "at $target_period"}]
set short_heading [expr {$target_period eq "none" ? "" : "short"}]
puts $channel [format "%-15s %9s %9s %6s %9s %9s %9s  %s" class slack $at_heading $short_heading OCV "in LVT" "in SLVT" "start -> end"]
foreach {class title} $classes {
  set record [dict get $derated $class]
  puts $channel [format "%-15s %9s %9s %6s %9s %9s %9s  %s -> %s" $class [figure [dict get $record slack]] \
    [figure [at_target $record]] [short_count $record] \
    [figure [expr {[dict get $library $class slack] - [dict get $record slack]}]] \
    [figure [lindex [dict get $record vt_L] 0]] [figure [lindex [dict get $record vt_SL] 0]] \
    [dict get $record start] [dict get $record end]]
}

foreach {class title} $classes {
  set record [dict get $derated $class]
  set nominal [dict get $library $class]
  set faster [lindex [dict get $record vt_SL] 2]
  set points [dict get $record points]
  set is_input [expr {[dict get $record external_in] != 0}]
  set is_output [dict get $record output_delay]
  puts $channel ""
  puts $channel "== $class: $title"
  puts $channel "start    [dict get $record start]"
  puts $channel "end      [dict get $record end]"
  if {$faster eq ""} {
    puts $channel "In SLVT the worst path between the same ends takes other pins."
  }
  puts $channel [format "  %-58s %5s %-10s %7s %9s %9s %9s" stage cells R/L/SL span "SS late" library "in SLVT"]

  # launch
  row $channel "launch clock latency[expr {$is_input ? ", reference register" : ""}]" "" "" "" \
    [values {$launch_latency}]
  if {$is_input} {
    row $channel "input external delay" "" "" "" [values {$external_in}]
    row $channel "input driver" "" "" "" [values {$clock_to_output}]
  } else {
    set first_master [lindex $points 0 4]
    row $channel "clock to output, $first_master" 1 [vt $first_master] "" [values {$clock_to_output}]
  }

  # data
  set nominal_stages [stages $nominal]
  set faster_stages [expr {$faster eq "" ? {} : [stages $faster]}]
  set index 0
  foreach stage [stages $record] {
    lassign $stage name delay cells rvt lvt slvt first last
    row $channel $name [expr {$cells ? $cells : ""}] [expr {$cells ? "$rvt/$lvt/$slvt" : ""}] \
      [span $record $first $last] \
      [list $delay [lindex $nominal_stages $index 1] [lindex $faster_stages $index 1]]
    incr index
  }

  # capture
  if {$is_output} {
    row $channel "output external delay" "" "" "" [values {$margin}]
  } else {
    row $channel "setup, [lindex $points end 4]" "" "" "" [values {$margin}]
  }
  row $channel "capture clock latency[expr {$is_output ? ", reference register" : ""}]" "" "" "" \
    [values {-$capture_latency}]
  row $channel "clock reconvergence pessimism removal" "" "" "" [values {-$pessimism}]
  row $channel "uncertainty" "" "" "" [values {$uncertainty}]
  row $channel "slack" "" "" "" [values {$slack}]
  row $channel "period" "" "" "" [values {$capture_edge - $launch_edge}]

  # summary
  row $channel "skew, launch less capture latency" "" "" "" [values {$launch_latency - $capture_latency}]
  row $channel "OCV, library slack less SS late slack" "" "" "" \
    [list [expr {[dict get $nominal slack] - [dict get $record slack]}] "" ""]
  row $channel "start to end" "" "" [span $record 0 end] {}
  foreach {flavour text} {L "RVT cells in LVT" SL "RVT and LVT cells in SLVT"} {
    lassign [dict get $record vt_$flavour] slack moved
    row $channel "slack with the path's $text" $moved "" "" [list $slack]
  }
  if {$target_period ne "none"} {
    row $channel "slack at $target_period ps with the same delays" "" "" "" [list [at_target $record]]
    row $channel "endpoints of the class short at $target_period ps" [short_count $record] "" "" {}
    dict for {name count} [dict get $record short units] {
      row $channel "  of which in $name" $count "" "" {}
    }
    set cone [dict get $record short cone]
    row $channel "cells in the fan-in of those endpoints" [tcl::mathop::+ {*}[dict values $cone]] \
      "[dict get $cone R]/[dict get $cone L]/[dict get $cone SL]" "" {}
  }

  # points
  puts $channel [format "  %-58s %9s %9s" "points, SS late" incr arrival]
  set previous ""
  foreach point $points {
    lassign $point pin edge arrival instance master
    puts $channel [format "    %-56s %9s %9s" "$edge $pin ($master)" \
      [expr {$previous eq "" ? "" : [figure [expr {$arrival - $previous}]]}] [figure $arrival]]
    set previous $arrival
  }
}
close $channel

puts "path stages: wrote $report_file"
puts "path stages: PASS"
exit 0
