# ============================================================================
# cts_pre.tcl : top steps ahead of the tree builder
# ============================================================================

source $::env(THP_ROOT)/flow/common/cts_pre.tcl
source $::env(THP_ROOT)/flow/top/clock_plan.tcl

# Repair buffers kept out of the slice row
source $::env(THP_ROOT)/flow/top/channel_cells.tcl
