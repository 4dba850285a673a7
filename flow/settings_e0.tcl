# =============================================================================
# settings_e0.tcl  Layout settings of revision E0 over those of A0
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# D0's die, 184.68 x 123.12 um, with D0's pins copied from its floorplan
set die_steps      228
set target_util    0.632
set channel_min    13.0
set keepout_gap    5.0
set pin_end_margin 1.0

# Only the revision ties are held for a later metal-only respin.
set held_tie_patterns {u_ring_node.u_revision_tie_*}
set held_tie_count    8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density  0.70

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set held_port_buffers {ring_rst_n ring_id*}

# Each chain leaves its scan input and returns to its scan output.
set scan_order ports
