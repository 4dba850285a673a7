# =============================================================================
# func_g0.sdc  Functional mode of revision G0 at 1.2 GHz
# =============================================================================

# G0 has F0's clocks, port budgets, bounds and SRAMs.
source [file join [file dirname [info script]] func_f0.sdc]
