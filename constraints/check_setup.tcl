# =============================================================================
# check_setup.tcl  Constraint check of one mode on a gate netlist
# =============================================================================

suppress_msg 1212

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design kmb

# Warnings while the constraints are read mean a name that matches nothing.
set sdc_file constraints/$::env(CHECK_MODE).sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
with_output_to_variable reading {
  read_sdc $::sdc_file
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# which leaves the gated registers of shift mode untimed. The check frees the
# test enable pins so that they are timed as in sign-off.
if {$::env(CHECK_MODE) eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins *u_icg/SE]
}

# Inputs without a delay are the resets and the strap, which carry bounds, so
# that check is made apart below.
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

with_output_to_variable missing {
  check_setup -verbose -no_input_delay
}
set unclocked {}
foreach line [split $missing "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unclocked $name
  }
}

set failed 0
if {[regexp -nocase {warning|error} $reading]} {
  puts "reading $sdc_file:\n$reading"
  set failed 1
}
if {[string trim $findings] ne ""} {
  puts "check_setup:\n$findings"
  set failed 1
}
foreach name $unclocked {
  if {![regexp {^(rst_n|ring_rst_n|ring_id\[[0-3]\]|test_mode|scan_en)$} $name]} {
    puts "input $name has no delay and is no reset, strap or test control"
    set failed 1
  }
}

puts "$::env(CHECK_MODE): inputs bounded without a delay: [join $unclocked {, }]"
if {$failed} {
  puts "$::env(CHECK_MODE): check_setup FAILED"
  exit 1
}
puts "$::env(CHECK_MODE): check_setup clean"
