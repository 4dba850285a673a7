# =============================================================================
# common.sdc  Clocks, ports and exceptions of both modes
# =============================================================================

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

# Scan enable is held for the whole mode, 0 in functional operation and 1 in
# scan shift.
set_case_analysis $test_value [get_ports scan_en]
# The reset synchronizer bypass is held with it, off in functional operation
# and on in scan shift.
set_case_analysis $test_value [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% in place of 5%. A
# revision with another SRAM names it before this file is read.
if {![info exists sram_cell]} {
  set sram_cell fakeram_256x64
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_cell]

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

# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or
# is held until a synchronized toggle qualifies it, so core to ring is bounded
# to one core period to keep the bits of a word together.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core is bounded alike.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
