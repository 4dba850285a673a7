# =============================================================================
# settings_c0.tcl  Layout settings of revision C0 over those of A0
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# A0's die of 200.88 x 133.92 um, in steps of 0.54 um of height
set die_steps 248

# C0's overflow flag is a register of its RTL, so the revision ties alone are
# held for a later metal-only respin.
set held_tie_patterns {u_ring_node.u_revision_tie_*}
set held_tie_count    8

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The ring's reset and strap ports are bounded by 5.5 ns, so repair found
# their buffers useless and took the reset's out. Held, they stay.
set held_port_buffers {ring_rst_n ring_id*}
