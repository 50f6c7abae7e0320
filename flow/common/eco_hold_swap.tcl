# ============================================================================
# eco_hold_swap.tcl : hold repair by threshold swap on the routed database
# ============================================================================

# Runs after eco_apply.tcl, once at the slow corner and once at the fast
# one (CORNERS), each on the parasitics that sign-off extracted for that
# corner from the base variant's filled database (THP_ECO_SPEF), which
# threshold swaps leave true. A session loads one corner, since the port
# budgets that the constraints take from the mean clock arrival would mix
# two. At the slow corner a swap stays only if setup keeps its margin
# there; at the fast corner that test is weak, so only cells that the
# setup swaps left alone are taken, and sign-off judges setup at SS
# afterwards. The sessions are apart from the setup session because OpenSTA
# stopped on an assertion when it searched hold paths after that session's
# 2,843 swaps. They extract nothing, so the database that they write keeps
# the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

if {![file exists $::env(THP_ECO_SPEF)]} {
    utl::error FLW 979 "eco_hold_swap: no parasitics at $::env(THP_ECO_SPEF)"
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
set swaps {}

# Cells that the setup swaps chose
array unset setup_swapped
set list [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
while {[gets $list line] >= 0} {
    if {$line ne ""} {
        set setup_swapped([lindex $line 0]) 1
    }
}
close $list

# ============================================================================
# Hold by threshold swap
# ============================================================================

# A data path that misses hold by less than a few picoseconds gets slower
# cells in place of buffers: its LVT and SLVT logic cells move to RVT, the
# kit's slowest flavor, again of the same layout. A swap stays only if the
# worst setup slack through the cell keeps THP_ECO_SETUP_MARGIN. The cells
# that the setup swaps chose are left alone.
set hold_margin [expr {$::env(THP_ECO_HOLD_SWAP_MARGIN) * 1.0}]
report_worst_slack -min
set held 0
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1]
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
            if {[info exists setup_swapped($name)] || [lsearch -exact $candidates $name] >= 0} continue
            set cell [get_name [$inst liberty_cell]]
            if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell found stem flavor]} continue
            if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $cell] || [thp_on_clock $inst]} continue
            lappend candidates $name
        }
    }
    set changed 0
    foreach name $candidates {
        set cell [get_property [get_cells $name] ref_name]
        regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell found stem flavor
        set slow [get_lib_cells -quiet */${stem}R]
        if {![llength $slow]} continue
        replace_cell [get_cells $name] [lindex $slow 0]
        set setup ""
        foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [get_property $out slack_max]
            if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
                set setup $slack
            }
        }
        set setup_swapped($name) 1
        if {$setup ne "" && $setup < $margin} {
            replace_cell [get_cells $name] [get_lib_cells */$cell]
            utl::info FLW 983 "eco_hold_swap: $name kept as $cell (setup [format %.1f $setup] ps as RVT)"
            continue
        }
        lappend swaps [list $name [get_name [lindex $slow 0]]]
        utl::info FLW 980 "eco_hold_swap: $name $cell to [get_name [lindex $slow 0]]"
        incr changed
    }
    incr held $changed
    utl::info FLW 982 "eco_hold_swap: hold round $round, [llength $ends] endpoints under [format %.1f $hold_margin] ps,\
        $changed cells to RVT"
    if {!$changed} {
        break
    }
}
utl::info FLW 981 "eco_hold_swap: $held cells to RVT for hold at the $::env(CORNERS) corner"
report_worst_slack -min
report_worst_slack -max

set list [open $::env(RESULTS_DIR)/6_0_eco_hold_swaps_$::env(CORNERS).txt w]
foreach swap $swaps {
    puts $list $swap
}
close $list

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
