# =============================================================================
# settings_d0.tcl  Layout settings of revision D0 over those of A0
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 184.68 x 123.12 um, 22,737.8 um2, in steps of 0.54 um of height
set die_steps      228
set target_util    0.632

# Tap cells close every row at both ends, so a channel needs no width for
# taps. One micron less than A0's leaves 7.1 um between the south row and
# the keep-out for the clock, reset and test pins.
set channel_min    13.0
set keepout_gap    5.0
set pin_end_margin 1.0

# Only the revision ties are held for a later metal-only respin.
set held_tie_patterns {u_ring_node.u_revision_tie_*}
set held_tie_count    8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The band holds the contexts and slices at up to 70% with the rest spread
# into the channels and the east column.
set place_density  0.70

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The ring's reset and strap ports are bounded by 5.5 ns, so repair found
# their buffers useless and took the reset's out. Held, they stay.
set held_port_buffers {ring_rst_n ring_id*}
