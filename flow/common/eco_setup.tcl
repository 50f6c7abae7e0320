# ============================================================================
# eco_setup.tcl : setup repair by threshold swap on the routed database
# ============================================================================

# Runs at the slow corner alone, ahead of the hold ECO, on the eco
# variant's copy of the routed database. Logic cells on failing paths move
# from LVT or RVT to the SLVT cell of the same name, whose layout and pins
# are the same, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
set_propagated_clock [all_clocks]

# Cells of the clock network keep their threshold, so that the tree's
# balance stays as built.
proc thp_on_clock {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set margin [expr {$::env(THP_ECO_SETUP_MARGIN) * 1.0}]
set swapped 0
set swaps {}
report_worst_slack -max

# Paths
for {set round 0} {$round < 10} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} {
        break
    }
    set changed 0
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
            set cell [get_name [$inst liberty_cell]]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell found stem flavor]} continue
            if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $cell] || [thp_on_clock $inst]} continue
            set fast [get_lib_cells -quiet */${stem}SL]
            if {![llength $fast]} continue
            replace_cell $inst [lindex $fast 0]
            lappend swaps [list [get_full_name $inst] [get_name [lindex $fast 0]]]
            incr changed
        }
    }
    incr swapped $changed
    utl::info FLW 987 "eco_setup: round $round, [llength $ends] endpoints under [format %.1f $margin] ps,\
        $changed cells to SLVT"
    if {!$changed} {
        break
    }
}

utl::info FLW 988 "eco_setup: $swapped cells to SLVT"
report_worst_slack -max
report_tns

# Extraction drops the router's patches from the database, so this session
# writes only the list of swaps, and eco_apply.tcl makes them on a fresh
# copy. Written from here, the routed slice lost its minimum-area patches
# (12,863 Min_Area markers on M2 at sign-off).
set list [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
foreach swap $swaps {
    puts $list $swap
}
close $list
