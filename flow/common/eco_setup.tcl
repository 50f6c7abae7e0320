# ============================================================================
# eco_setup.tcl : setup repair by threshold swap on the routed database
# ============================================================================

# Runs at the slow corner alone, ahead of the hold swaps, on the eco
# variant's copy of the routed database. Logic cells on failing paths move
# from LVT or RVT to the SLVT cell of the same name, whose layout and pins
# are the same, so no wire changes.
#
# The parasitics are those that sign-off extracted from the base variant's
# filled database (THP_ECO_SPEF), which the swaps leave true. The flow's own
# extraction read the slice's worst path 47 ps and the top's slice-to-bank
# path about 30 ps better than sign-off, so the third pass's stage left
# both alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

if {![file exists $::env(THP_ECO_SPEF)]} {
    utl::error FLW 989 "eco_setup: no parasitics at $::env(THP_ECO_SPEF)"
}
read_spef $::env(THP_ECO_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
# A level's own additions to the SDC in its repairs (THP_AFTER_SDC_TCL)
if {[info exists ::env(THP_AFTER_SDC_TCL)] && $::env(THP_AFTER_SDC_TCL) ne ""} {
    source $::env(THP_AFTER_SDC_TCL)
}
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
    # Names first: a swap invalidates the path objects of the search.
    set candidates {}
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL"} continue
            set name [get_full_name $inst]
            if {[lsearch -exact $candidates $name] >= 0} continue
            set cell [get_name [$inst liberty_cell]]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell found stem flavor]} continue
            if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $cell] || [thp_on_clock $inst]} continue
            # Hold buffers of the flow's repair are there for their delay at
            # the fast corner: swapped to SLVT, 363 of them left the slice's
            # inputs from the next slice 5.7 ps short of hold at FF.
            if {[string match hold* $name]} continue
            if {![llength [get_lib_cells -quiet */${stem}SL]]} continue
            lappend candidates $name
        }
    }
    set changed 0
    foreach name $candidates {
        regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property [get_cells $name] ref_name] found stem flavor
        set fast [get_lib_cells */${stem}SL]
        replace_cell [get_cells $name] [lindex $fast 0]
        lappend swaps [list $name [get_name [lindex $fast 0]]]
        incr changed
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

# This session writes only the list of swaps, and eco_apply.tcl makes them
# on a fresh copy. (With the flow's own extraction, a database written from
# here lost the router's minimum-area patches: 12,863 Min_Area markers on
# the slice's M2 at sign-off.)
set list [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
foreach swap $swaps {
    puts $list $swap
}
close $list
