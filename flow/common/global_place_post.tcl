# ============================================================================
# global_place_post.tcl : scan stitching and supply pins after placement
# ============================================================================

# A level's own placement steps, then the chains, which follow the global
# placement, ahead of resizing and legalization
if {[info exists ::env(THP_POST_PLACE_TCL)] && $::env(THP_POST_PLACE_TCL) ne ""} {
    source $::env(THP_POST_PLACE_TCL)
}
source $::env(THP_ROOT)/flow/common/scan_stitch.tcl

# Port buffers, scan output buffers and timing-driven repair add cells after
# the power grid, and their supply pins stay floating until they are
# connected again.
global_connect
