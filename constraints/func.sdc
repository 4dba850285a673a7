# =============================================================================
# func.sdc  Functional mode
# =============================================================================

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

source [file join [file dirname [info script]] common.sdc]
