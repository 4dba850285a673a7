# =============================================================================
# func_e0.sdc  Functional mode of revision E0 at 1.2 GHz
# =============================================================================

# E0 has D0's clocks, port budgets and bounds.
source [file join [file dirname [info script]] func_d0.sdc]
