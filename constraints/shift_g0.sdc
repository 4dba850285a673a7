# =============================================================================
# shift_g0.sdc  Scan shift mode of revision G0
# =============================================================================

# G0 has F0's clocks, port budgets, bounds and SRAMs.
source [file join [file dirname [info script]] shift_f0.sdc]
