# =============================================================================
# func_c0.sdc  Functional mode of revision C0 at 1.2 GHz
# =============================================================================

set clk_period       833
set ring_clk_period  10000
set test_value       0

# port budgets and bounds (ps); the partner blocks' wires set the port
# budgets, so they stay as absolute figures at the faster clock
set vox_budget       380
set map_budget       470
set ring_budget      4500
set test_budget      [expr {0.4 * $clk_period}]
set core_reset_bound [expr {$clk_period - $test_budget}]
set ring_bound       [expr {$ring_clk_period - $ring_budget}]
set crossing_bound   833

source [file join [file dirname [info script]] common.sdc]
