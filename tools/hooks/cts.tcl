# =============================================================================
# cts.tcl  Tree builder options beyond OpenROAD's
# =============================================================================

# The layout tool's tree builder spends skew on timing unless it is bounded.
set clock_tree_options [list -max_skew $clock_max_skew]
