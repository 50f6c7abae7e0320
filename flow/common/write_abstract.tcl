# ============================================================================
# write_abstract.tcl : LEF and one corner's Liberty of a block
# ============================================================================

# The flow runs this once for each corner, with only that corner's libraries
# loaded, because with several loaded every view takes the slow corner's
# clock-to-output. The SDC is read without driving cells (THP_ABSTRACT).
source $::env(THP_ROOT)/flow/common/load.tcl
thp_load_stage $::env(THP_STAGE)
set corner [lindex $::env(CORNERS) 0]

# A routed block is timed on its extracted parasitics, a placed one on
# estimates.
set spef $::env(RESULTS_DIR)/$::env(THP_STAGE).spef
if {[string match 6_* $::env(THP_STAGE)] && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_abstract_lef -bloat_occupied_layers $::env(THP_SLICE_VIEWS)/$::env(DESIGN_NAME).lef
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(THP_SLICE_VIEWS)/$::env(DESIGN_NAME)_$corner.lib
