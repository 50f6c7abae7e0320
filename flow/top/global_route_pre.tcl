# ============================================================================
# global_route_pre.tcl : top design repair margin at global route
# ============================================================================

# Design repair at global route aims 30% inside the slew limit at the top,
# 20% elsewhere. A 71-load net at the realignment banks (net5340) passed
# the 20% margin on global-route parasitics and read 325 ps against the
# 320 ps limit on sign-off's extraction (fourth pass), 27% above the flow's
# estimate.
set ::env(SLEW_MARGIN) 30

# The hold margin at the slices' clock pins (slice_hold_margin.tcl), on the
# SDC that the tree stage wrote
source $::env(THP_AFTER_SDC_TCL)

# Repair buffers kept out of the slice row
source $::env(THP_ROOT)/flow/top/channel_cells.tcl
