# =============================================================================
# shift_e0.sdc  Scan shift mode of revision E0
# =============================================================================

# E0 has D0's clocks, port budgets and bounds.
source [file join [file dirname [info script]] shift_d0.sdc]
