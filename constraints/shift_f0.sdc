# =============================================================================
# shift_f0.sdc  Scan shift mode of revision F0
# =============================================================================

# F0 has E0's clocks, port budgets and bounds, with 256x34 SRAMs.
set sram_cell fakeram7_256x34
source [file join [file dirname [info script]] shift_e0.sdc]
