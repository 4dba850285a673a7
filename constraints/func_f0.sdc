# =============================================================================
# func_f0.sdc  Functional mode of revision F0 at 1.2 GHz
# =============================================================================

# F0 has E0's clocks, port budgets and bounds, with 256x34 SRAMs.
set sram_cell fakeram7_256x34
source [file join [file dirname [info script]] func_e0.sdc]
