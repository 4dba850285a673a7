# =============================================================================
# settings_g0.tcl  Layout settings of revision G0 over those of A0
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Each bank position's word is held in two 256x34 SRAMs, its low and high
# half.
set sram_master    fakeram7_256x34
set sram_count     24

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# D0's die, 184.68 x 123.12 um, with D0's pins copied from its floorplan
set die_steps      228
set target_util    0.666
set keepout_gap    5.0
set pin_end_margin 1.0

# Each row holds six pairs, the low and high half of one bank position and
# set facing their own channel. Both rows have F0's south channels. The south
# row ends 8.2 um west of the keep-out's column, as D0's, and the north row
# at the core's east edge, which leaves the north-west end free for the sort
# beside the voxel input. The south row is turned upside down so that the
# read data pins of both rows face the band.
set sram_rows {
  north {{0 0 low} {0 0 high} {0 1 low} {0 1 high} {0 2 low} {0 2 high}
         {1 2 low} {1 2 high} {1 1 low} {1 1 high} {1 0 low} {1 0 high}}
  south {{2 0 low} {2 0 high} {2 1 low} {2 1 high} {2 2 low} {2 2 high}
         {3 2 low} {3 2 high} {3 1 low} {3 1 high} {3 0 low} {3 0 high}}
}
set sram_orients {
  north {MY R0}
  south {R180 MX}
}
set sram_channels {
  north 6.35
  south 6.35
}
set sram_rows_east {north}
# rows inside the halos of the narrower channels
set channel_min    4.3

# Only the revision ties are held for a later metal-only respin.
set held_tie_patterns {u_ring_node.u_revision_tie_*}
set held_tie_count    8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every channel is closed to global placement, so that only the pairs' own
# nets, and those of the gates, hold buffers and spares added later, cross
# its mouth. The cells then need 66.8% of the rows left to them, and the
# timing-driven placement adds about 1%.
set blocked_channels {
  north {1 2 3 4 5 6}
  south {1 2 3 4 5 6}
}
set place_density  0.68

# SRAMs and their clock gates by half
set stage_patterns {
  sram       {g_bank*.u_bank.u_set*.u_low g_bank*.u_bank.u_set*.u_high}
  sram_gates g_bank*.g_set*.g_half*.u_gate.u_icg
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The core reset's port buffer went in F0's repair as the ring's reset port
# buffer did in C0's, so it is held too.
set held_port_buffers {rst_n ring_rst_n ring_id*}

# Each SRAM gate stands beside its SRAM's clock pin and takes its clock from
# a BUFx8 of its own beside the tree buffer three levels above the nearest
# leaf. The tree's nets then gain a buffer's input pin and no wire, so that
# the port registers stay within 6 ps of each other, and the SRAMs are
# clocked with the registers around them, which halved the hold buffers at
# their inputs against a gate on the net one level above the leaf.
set sram_gate_levels 3
set sram_gate_feed   BUFx8_ASAP7_75t_L

# Hold repair keeps 40 ps of setup slack, the goal of 30.4 ps and 10 ps for
# the global route's estimate. Without it two hold buffers on the shared logic
# behind m_map_tready took 69 ps and left the map output's ready path the worst
# at +22.5 ps, with +49.3 ps of hold.
set hold_setup_margin 40

# Each chain starts and ends at the flops nearest its scan ports, as in E0,
# and runs in clock tree order between them, as in D0, since E0's links
# between leaves far apart in the tree took most of its hold buffers.
set scan_order ports_tree
