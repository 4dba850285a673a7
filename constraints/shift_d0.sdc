# =============================================================================
# shift_d0.sdc  Scan shift mode of revision D0
# =============================================================================

# D0 has C0's clocks, port budgets and bounds.
source [file join [file dirname [info script]] shift_c0.sdc]
