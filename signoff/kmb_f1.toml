# ==============================================================================
# kmb_f1.toml  Sign-off configuration of release F1, a metal-only ECO of F0
# ==============================================================================

include = "signoff/kmb_f0.limits.toml"
design  = "eco/design_f1.json"

# The reference is the patched RTL's netlist, and the layout is F1's base,
# the routed F0 without the port mends, after the ECO.
[files]
synth = "build/f1/synth/kmb.v"
def   = "build/f1/layout/6_final.def"
gds   = "build/f1/layout/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_f0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_f0.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The model replaces each written word, holds its output while idle, and lets
# the fault bench flip one stored bit of a named instance.
[[macro]]
name  = "fakeram7_256x34"
model = ["f0/sram_fault_pkg.sv", "f0/fakeram7_256x34.sv"]

# ------------------------------------------------------------------------------
# Fault bench
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "mark_fault_tb"
files     = ["eco/f1_mark_fault_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=search", "+test=sort", "+test=clean", "+test=search +seed=2", "+test=sort +seed=2"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_map_tdata[27]", "m_map_tdata[28]", "m_map_tdata[29]", "m_map_tdata[30]",
          "m_map_tdata[32]", "m_map_tdata[33]", "m_map_tdata[34]",
          "m_map_tdata[35]", "m_map_tdata[36]", "m_map_tdata[37]", "m_map_tdata[38]",
          "m_map_tdata[39]", "m_map_tdata[40]", "m_map_tdata[41]", "m_map_tdata[42]",
          "m_map_tdata[43]", "m_map_tdata[44]", "m_map_tdata[45]", "m_map_tdata[46]",
          "m_map_tdata[47]", "m_map_tdata[48]", "m_map_tdata[49]", "m_map_tdata[50]",
          "m_map_tdata[51]", "m_map_tdata[52]", "m_map_tdata[53]", "m_map_tdata[54]",
          "m_map_tdata[55]", "m_map_tdata[56]", "m_map_tdata[57]", "m_map_tdata[58]",
          "m_map_tdata[59]", "m_map_tdata[60]", "m_map_tdata[61]", "m_map_tdata[62]",
          "m_map_tdata[63]", "m_map_tkeep[4]", "m_map_tkeep[5]", "m_map_tkeep[6]",
          "m_map_tkeep[7]"]
reason = "a map beat carries one record in its low slot; the record's reserved bits 30:27 and the high slot are 0 by the interface's record format, and bit 31 is the tile error mark"

[[allow]]
what   = "unread_input"
names  = ["s_vox_tdata[31]", "s_vox_tdata[63]"]
reason = "bit 31 of each voxel slot is reserved and ignored by the interface's voxel format"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.command_request_q", "u_ring_node.command_ack_q",
          "u_ring_node.snapshot_request_q", "u_ring_node.snapshot_ack_q"]
reason = "request and return toggles of the command and snapshot handshakes, each into a sync_cell"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_stage2", "u_ring_node.ring_half_reset_q"]
reason = "each domain's own synchronized reset, taken into a sync_cell of the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_stage1", "u_core_reset.u_stage2",
          "u_ring_node.u_core_pin_reset.u_stage1", "u_ring_node.u_core_pin_reset.u_stage2"]
reason = "core reset pin into the reset synchronizers of both domains"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_node.u_ring_reset.u_stage1", "u_ring_node.u_ring_reset.u_stage2",
          "u_ring_node.u_ring_pin_reset.u_stage1", "u_ring_node.u_ring_pin_reset.u_stage2"]
reason = "ring reset pin into the reset synchronizers of both domains"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_node.u_ring_pin_sync.stage1_q"]
reason = "the core domain's copy of the ring reset pin, asserted at once by its reset synchronizer, passes a second sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command_clear_q"]
to     = ["u_ring_node.status_clear_q"]
reason = "the command is held in the ring domain until its request toggle, synchronized into the core, is returned"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot_busy_q", "u_ring_node.snapshot_overflow_q",
          "u_ring_node.snapshot_parity_q", "u_ring_node.snapshot_tiles_q",
          "u_ring_node.snapshot_records_q"]
to     = ["u_ring_node.copy_status_q", "u_ring_node.copy_tiles_q", "u_ring_node.copy_records_q"]
reason = "the snapshot is held in the core domain from its capture until the ring copies it on the synchronized return toggle"

[[crossing]]
scheme = "static"
from   = ["ring_id"]
reason = "ring_id is a strap that may change only while ring_rst_n holds the ring node in reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "the core reset asserts at once through the second stage of its synchronizer, and every core flop takes it as a synchronous reset held for two clk edges or more; its release is synchronized"

# ------------------------------------------------------------------------------
# Frozen against F0
# ------------------------------------------------------------------------------

# Spare cells are rewired in metal, so every cell, its place, the clock tree,
# the layers below M1, the outline and the pins stay as F0 has them.
[frozen]
start  = "build/f1base/layout/6_final.def"
keep   = ["placement", "clock_tree", "base_layers", "outline", "pins", "pin_order"]
reason = "release F1 is a metal-only respin of the routed F0 as it stood before the port mends (build/f1base)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
