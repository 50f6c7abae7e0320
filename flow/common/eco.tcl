# ============================================================================
# eco.tcl : hold repair on the routed database
# ============================================================================

# Runs in the eco variant on a copy of the base variant's filled database
# (6_0_routed.odb). New cells go into free sites, every cell of the routed
# design stays where it is, and only the nets that the repair touched are
# routed again. The session loads one corner, the slow one, where the
# slice's reset input missed hold by most (-29.2 ps at SS against -16.4 at
# FF): with two corners loaded, the port budgets that the constraints take
# from the mean clock arrival mixed the corners, and that input read 91 ps
# of hold miss where sign-off read 25.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ============================================================================
# Parasitics of the routed wires
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)

# The constraints are read again on the routed clock, so that port budgets
# count from its mean arrival as in sign-off, not from the tree stage's
# estimate that the flow's written SDC holds.
# Hold is repaired in the functional mode of sign-off. In the flow's own
# mode, with scan_en free, 203 endpoints of the slice read as misses and
# 154 buffers crowded the scan and reset pins, where the incremental global
# route overflowed and left the detailed router without guides.
set ::env(SIGNOFF_MODE) $::env(THP_ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
# A level's own additions to the SDC in its repairs (THP_AFTER_SDC_TCL)
if {[info exists ::env(THP_AFTER_SDC_TCL)] && $::env(THP_AFTER_SDC_TCL) ne ""} {
    source $::env(THP_AFTER_SDC_TCL)
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

# ============================================================================
# Repair
# ============================================================================

# Fillers go first, since remove_fillers leaves locked cells in place.
remove_fillers

array unset existing
set locked {}
foreach inst [$block getInsts] {
    set existing([$inst getName]) 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# Hold repair keeps a margin, since the extraction here and sign-off's
# differ by a few picoseconds.
repair_timing -hold -hold_margin $::env(THP_ECO_HOLD_MARGIN) -max_buffer_percent 10

set added {}
foreach inst [$block getInsts] {
    if {![info exists existing([$inst getName])]} {
        lappend added $inst
    }
}
utl::info FLW 985 "eco: [llength $added] cells added"

detailed_placement

# Nets of the new cells lose their old wires and are routed again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 986 "eco: [llength $touched] nets routed again"
# The new buffers crowd a few global-route cells beside the input pins, and
# the incremental router stops on any overflow there (GRT-0116). The
# detailed router judges those cells itself.
global_route -end_incremental -allow_congestion

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ============================================================================
# Fill and result
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
