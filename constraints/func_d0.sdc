# =============================================================================
# func_d0.sdc  Functional mode of revision D0 at 1.2 GHz
# =============================================================================

# D0 has C0's clocks, port budgets and bounds.
source [file join [file dirname [info script]] func_c0.sdc]
