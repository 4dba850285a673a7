# ==============================================================================
# kmb_f0.limits.toml  Sign-off limits of revision F0, E0 with parity-protected
#                     entries in 256x34 SRAMs
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# The specification's 3 mW for a 256x64 SRAM at 1.067 GHz, scaled to 1.2 GHz
# (3.375 mW) and by the word width, 34 of 64 bits (1.793 mW), rounded up.
# Power is taken at the slow corner over the whole workload run, as for D0 and
# E0, so that the three revisions' figures compare.
[power]
macro_mw.fakeram7_256x34 = 1.8
corner   = "SS"
workload = "test=workload"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The core clock is the LPDDR5X-9600 command clock, 1.2 GHz.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["s_vox_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["m_map_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput at 24 contexts
# ------------------------------------------------------------------------------

# The specification's 16,000 cycles a tile and 2.0 cycles a probe hold at 16
# contexts and scale by 16/24 at 24 contexts. They stay in cycles at 1.2 GHz.

[[goal]]
figure = "bench_tile_cycles"
max    = 10667

[[goal]]
figure = "bench_cycles_per_probe"
max    = 1.333

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# D0's 3:2 die, at most 85% of A0's 26,901.8 um2.

[[goal]]
figure = "die_area_um2"
max    = 22866

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# E0's bound: at most 80% of D0's 92.70 mW on the same workload at the same
# corner and period. The parity bits and the second SRAM of each bank position
# must not give back E0's saving.

[[goal]]
figure = "power_mw"
max    = 74.1
