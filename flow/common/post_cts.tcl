# ============================================================================
# post_cts.tcl : SRAM clocks on the register tree, then timing repair
# ============================================================================

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin gets a buffer of its own, driven from the net that
# feeds its partner register's leaf buffer and placed at the pin, so the
# macro is clocked with that register. Hung on the leaf net itself, the
# macro's pin and wire slowed the leaf's edge to 146 ps at the typical
# corner, and a pin that fell back on the gate's net was clocked 77 ps
# early.
proc thp_env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set block [ord::get_db_block]
set sram_buffers 0
foreach entry $::thp_sram_clocks {
    lassign $entry iterm partner root_name
    set leaf_pattern "clknet_leaf_*_[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $root_name]*"

    # The nearest register on a leaf net of the pin's own clock, since the
    # register found before the tree can end up on the gate's net itself.
    # The tree builder splits a net that also feeds gates into a tree for
    # the gates and one for the registers (named after the net), and only
    # the registers' leaves serve.
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaf_driver NULL
    set best_distance -1
    foreach net [$block getNets] {
        if {![string match $leaf_pattern [$net getName]]} continue
        set driver NULL
        set nearest -1
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} {
                set driver [$sink getInst]
                continue
            }
            set sink_master [[$sink getInst] getMaster]
            if {![$sink_master isSequential] || [string match ICG* [$sink_master getName]]} continue
            lassign [$sink getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest < 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {$best_distance < 0 || $nearest < $best_distance} {
            set best_distance $nearest
            set leaf_driver $driver
        }
    }
    if {$leaf_driver eq "NULL"} {
        $iterm connect [$partner getNet]
        utl::warn FLW 943 "post_cts: no leaf buffer of $root_name for [[$iterm getInst] getName]"
        continue
    }

    set feed_net [[$leaf_driver findITerm A] getNet]
    set name     "sramclk_[incr sram_buffers]"
    set buffer   [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set net      [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # The buffer stands THP_SRAM_CLOCK_OFFSET um from the pin, away from the
    # macro. At the pin it sat at the end of a row beside the macro's halo,
    # where no core strap comes near, and two of them there gave the slice's
    # worst supply drop (VSS 0.408% at sramclk_9 and sramclk_10, second pass).
    lassign [$iterm getAvgXY] found pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    set offset    [expr {int([thp_env_or THP_SRAM_CLOCK_OFFSET 2.0] * [$block getDefUnits])}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {int($pin_x) - $offset}]
    } else {
        set buffer_x [expr {int($pin_x) + $offset}]
    }
    $buffer setLocation $buffer_x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
utl::info FLW 942 "post_cts: [llength $::thp_sram_clocks] SRAM clock pins, $sram_buffers on buffers of their own"

# A level's own steps on the built tree, ahead of timing repair
if {[info exists ::env(THP_POST_TREE_TCL)] && $::env(THP_POST_TREE_TCL) ne ""} {
    source $::env(THP_POST_TREE_TCL)
}

# The built tree before any repair, kept for the clock-tree checks. A run
# with THP_TREE_ONLY set stops here.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[info exists ::env(THP_TREE_ONLY)] && $::env(THP_TREE_ONLY)} {
    exit
}

# ============================================================================
# Timing repair
# ============================================================================

# The SDC is read again so that port budgets count from the mean arrival of
# the built tree. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
# A level's own additions to the SDC in its repairs (THP_AFTER_SDC_TCL)
if {[info exists ::env(THP_AFTER_SDC_TCL)] && $::env(THP_AFTER_SDC_TCL) ne ""} {
    source $::env(THP_AFTER_SDC_TCL)
}
estimate_parasitics -placement

# The top's scan paths cross between branches whose trees differ by up to
# 130 ps, which takes more hold buffers than the default share of 20%.
repair_timing_helper -max_buffer_percent 40

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
