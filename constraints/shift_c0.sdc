# =============================================================================
# shift_c0.sdc  Scan shift mode of revision C0
# =============================================================================

set clk_period       10000
set ring_clk_period  10000
set test_value       1

# port budgets and bounds (ps)
set vox_budget       4500
set map_budget       4500
set ring_budget      4500
set test_budget      4500
set core_reset_bound [expr {$clk_period - $test_budget}]
set ring_bound       [expr {$ring_clk_period - $ring_budget}]
set crossing_bound   833

source [file join [file dirname [info script]] common.sdc]
