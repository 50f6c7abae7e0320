# ============================================================================
# global_place_post.tcl : supply pins of cells added during placement
# ============================================================================

# Port buffers and timing-driven repair add cells after the power grid, and
# their supply pins stay floating until they are connected again.
global_connect
