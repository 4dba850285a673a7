# =============================================================================
# views_sdc.tcl  Hand-off constraints read back on the final netlist
# =============================================================================

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set alone    [expr {![info exists ::env(CHECK_REFERENCE)]}]
set check_name "views sdc check ($mode, $corner[expr {$alone ? "" : ", reference"}])"

set failures 0
proc verdict {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {item message} {
  verdict $item 0 $message
  puts "$::check_name: FAIL (cannot run)"
  exit 1
}

# -----------------------------------------------------------------------------
# Text of the file
# -----------------------------------------------------------------------------

if {![file isfile $sdc_file]} {
  give_up inputs "$sdc_file is missing"
}
set channel [open $sdc_file r]
set text [read $channel]
close $channel

# The hand-off file must not lean on any other file or computed value.
if {$alone} {
  set sourced [regexp -all -inline -line {^\s*source\s.*$} $text]
  set computed [regexp -all -inline -line {^(?:\s*set\s.*|.*(?:/opt/|arrival|\{\*\}).*)$} $text]
  verdict "stands alone" [expr {[llength $sourced] == 0 && [llength $computed] == 0}] \
    "[llength $sourced] source commands, [llength $computed] lines with a variable or a computed value"
  set named [regexp -all -inline -line {^[^#]*(?:-library|_(?:SS|TT|FF)_).*$} $text]
  verdict "no corner library" [expr {[llength $named] == 0}] \
    "[llength $named] lines name a corner's library[expr {[llength $named] ? ": [lindex $named 0]" : ""}]"
  set delays [regexp -all -inline -line {^set_(?:input|output)_delay [0-9.]+ .*$} $text]
  verdict "port delays" [expr {[llength $delays] > 0}] "[llength $delays] port delays written as numbers"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach lib $lib_files {
  set corner_lib [string map [list _SS_ _${corner}_] $lib]
  if {[catch {read_liberty $corner_lib} message]} {
    give_up inputs "$corner_lib: $message"
  }
}
if {[catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design $design_top
} message]} {
  give_up inputs "$::env(CHECK_NETLIST): $message"
}

set ::clock_tree_built 1
with_output_to_variable reading {
  set ::read_failed [catch {read_sdc $::sdc_file} ::read_message]
}
if {$read_failed} {
  give_up inputs "$sdc_file: $read_message"
}
if {$alone} {
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $reading]
  verdict "read alone" [expr {[llength $warnings] == 0}] \
    "[llength $warnings] warnings reading [file tail $sdc_file][expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"
}

# The timer passes no edge through a clock gate whose test enable is held at
# 1, so the shift mode frees those pins, as sign-off times them.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins *u_icg/SE]
}

read_spef $::env(CHECK_SPEF)

# -----------------------------------------------------------------------------
# Constraint gaps
# -----------------------------------------------------------------------------

if {$alone} {
  with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set lines [lsearch -all -inline -not -exact [split [string trim $findings] "\n"] ""]
  verdict "constrained" [expr {[llength $lines] == 0}] \
    "[llength $lines] lines from check_setup[expr {[llength $lines] ? ": [lindex $lines 0]" : ""}]"
  foreach line [lrange $lines 0 9] {
    puts "     $line"
  }

  # Inputs without a delay must be the resets, the strap or the test controls,
  # which carry bounds or case analysis.
  with_output_to_variable missing {
    check_setup -verbose -no_input_delay
  }
  set unclocked {}
  foreach line [split $missing "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] &&
        ![regexp {^(rst_n|ring_rst_n|ring_id\[[0-3]\]|test_mode|scan_en)$} $name]} {
      lappend unclocked $name
    }
  }
  verdict "input delays" [expr {[llength $unclocked] == 0}] \
    "inputs without a delay beside the resets, strap and test controls: [expr {[llength $unclocked] ? [join $unclocked {, }] : "none"}]"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

foreach delay {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    give_up $check "no $check path"
  }
  set path [lindex $paths 0]
  puts [format "FIGURE %-6s %8.1f ps  %s -> %s" $check [sta::time_sta_ui [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# -----------------------------------------------------------------------------
# Reference registers of the port delays
# -----------------------------------------------------------------------------

# Each clock's port delays count from one register's clock pin. Its offset
# from the mean arrival at the clock's other registers (midway between early
# and late, SRAMs and clock gates left out) is what a fixed register costs
# against a mean taken afresh at this corner.
if {$alone} {
  foreach clock_name {clk ring_clk} {
    set references [regexp -all -inline -line \
      "^set_(?:input|output)_delay .*-clock \\\[get_clocks \\{$clock_name\\}\\\] .*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" $text]
    set references [lsort -unique [lmap {match pin} $references {set pin}]]
    if {[llength $references] != 1} {
      verdict "reference $clock_name" 0 "[llength $references] reference registers, where one was due"
      continue
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {[string match fakeram* $master] || [string match ICG* $master]} {
        continue
      }
      set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      incr count
    }
    set reference [get_pins [lindex $references 0]]
    set mean [expr {$sum / $count}]
    set offset [expr {([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2.0 - $mean}]
    verdict "reference $clock_name" 1 [format "%s, %+.1f ps from the mean of %d registers" [lindex $references 0] $offset $count]
    puts [format "FIGURE mean_%s_arrival %.1f ps" $clock_name $mean]
    puts [format "FIGURE reference_%s_offset %+.1f ps" $clock_name $offset]
  }
}

puts [expr {$failures == 0 ? "$check_name: PASS" : "$check_name: FAIL ($failures items)"}]
exit [expr {$failures == 0 ? 0 : 1}]
