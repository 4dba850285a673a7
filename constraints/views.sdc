# =============================================================================
# views.sdc  Functional mode for the LEF and Liberty views
# =============================================================================

# The clocks, port budgets and exceptions are those of the func mode, with the
# same values. The inputs get no driving cell: the timing model counts the
# clock port's driving cell into every arc (25 ps on ASAP7), and the slow
# corner's BUFx2 would also stand in the TT and FF views. The top level times
# the block's ports with its own drivers.

set clk_period       937
set ring_clk_period  10000
set test_value       0

# port budgets and bounds (ps)
set vox_budget       380
set map_budget       470
set ring_budget      4500
set test_budget      [expr {0.4 * $clk_period}]
set core_reset_bound [expr {$clk_period - $test_budget}]
set ring_bound       [expr {$ring_clk_period - $ring_budget}]
set crossing_bound   937

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan enable and the reset synchronizer bypass are held off, as in functional
# operation.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# -----------------------------------------------------------------------------
# Loads and derates
# -----------------------------------------------------------------------------

set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Port delays, counted from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# voxel input
set vox_inputs [get_ports {s_vox_tvalid s_vox_tdata[*] s_vox_tkeep[*] s_vox_tlast}]
set_input_delay  {*}$core_clock -max $vox_budget  $vox_inputs
set_input_delay  {*}$core_clock -min 0            $vox_inputs
set_output_delay {*}$core_clock -max $vox_budget  [get_ports s_vox_tready]
set_output_delay {*}$core_clock -min 0            [get_ports s_vox_tready]

# map output
set map_outputs [get_ports {m_map_tvalid m_map_tdata[*] m_map_tkeep[*] m_map_tlast}]
set_input_delay  {*}$core_clock -max $map_budget  [get_ports m_map_tready]
set_input_delay  {*}$core_clock -min 0            [get_ports m_map_tready]
set_output_delay {*}$core_clock -max $map_budget  $map_outputs
set_output_delay {*}$core_clock -min 0            $map_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min 0            $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0            $ring_outputs

# scan chains 0 to 8 on clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max $test_budget $core_scan_inputs
set_input_delay  {*}$core_clock -min 0            $core_scan_inputs
set_output_delay {*}$core_clock -max $test_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0            $core_scan_outputs

# scan chain 9 on ring_clk
set_input_delay  {*}$ring_clock -max $ring_budget [get_ports {scan_in[9]}]
set_input_delay  {*}$ring_clock -min 0            [get_ports {scan_in[9]}]
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_clock -min 0            [get_ports {scan_out[9]}]

# -----------------------------------------------------------------------------
# Asynchronous and static inputs
# -----------------------------------------------------------------------------

# The core reset asserts asynchronously at the reset synchronizers, so it is
# bounded in place of a clocked delay.
set_max_delay -ignore_clock_latency $core_reset_bound -from [get_ports rst_n]
# Its release is synchronized, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# The ring reset asserts asynchronously too and is bounded alike.
set_max_delay -ignore_clock_latency $ring_bound -from [get_ports ring_rst_n]
# Its release is synchronized to ring_clk, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# ring_id is a strap with no clock. It may change only while ring_rst_n holds
# the ring node in reset, so it is bounded like the ring reset.
set_max_delay -ignore_clock_latency $ring_bound -from [get_ports {ring_id[*]}]
# A strap that is still while it is read has no hold check.
set_false_path -hold -from [get_ports {ring_id[*]}]

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------

# The clocks are asynchronous, and every crossing enters a two-flop
# synchronizer or is held until a synchronized toggle qualifies it. Each
# direction is bounded to one core period to keep the bits of a word together.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation in either direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
