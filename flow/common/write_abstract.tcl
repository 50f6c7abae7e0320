# ============================================================================
# write_abstract.tcl : LEF and one corner's Liberty of a placed block
# ============================================================================

# The flow runs this once for each corner, with only that corner's libraries
# loaded, because with several loaded every view takes the slow corner's
# clock-to-output.
source $::env(THP_ROOT)/flow/common/load.tcl
thp_load_stage $::env(THP_STAGE)
set corner [lindex $::env(CORNERS) 0]

estimate_parasitics -placement
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_abstract_lef -bloat_occupied_layers $::env(THP_SLICE_VIEWS)/$::env(DESIGN_NAME).lef
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(THP_SLICE_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
