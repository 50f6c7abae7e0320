# ============================================================================
# channel_cells.tcl : repair cells kept out of the slice row
# ============================================================================

# Design and timing repair put buffers on a net's Steiner tree, which runs
# straight over the slices. The legalizer then drops such a buffer into the
# nearest gap between two slices, and since no signal crosses a slice east
# to west below M7, its wires climb the gap to a channel and come back:
# net6865 of the eighth pass spanned 94.7 um and took 293 um of global
# route. Every movable cell over a slice, or in a gap without being local
# to the handoff across it, is therefore moved into the nearer channel at
# its own x before each legalization, so that the placement estimate sees
# the channel route that global routing will take.

proc thp_slice_row {} {
    set block  [ord::get_db_block]
    set x0     {}
    set x1     {}
    set y0     {}
    set y1     {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ne "thp_slice"} continue
        set box [$inst getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
        lappend y0 [$box yMin]
        lappend y1 [$box yMax]
    }
    if {![llength $x0]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
                 [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}

# A gap cell is local when every other pin on its nets lies within the gap,
# widened by 2 um: the slices' handoff pins face each other across it.
proc thp_gap_local {inst gap_x0 gap_x1} {
    set margin [expr {2 * [[ord::get_db_block] getDefUnits]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set box [$other getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $gap_x0 - $margin || $x > $gap_x1 + $margin} {
                return 0
            }
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

proc thp_move_to_channels {} {
    set block [ord::get_db_block]
    set row   [thp_slice_row]
    if {![llength $row]} {
        return
    }
    lassign $row row_x0 row_y0 row_x1 row_y1
    set halo   [expr {round(1.08 * [$block getDefUnits])}]
    set middle [expr {($row_y0 + $row_y1) / 2}]

    # Slice spans along x, sorted, so that gaps are the spaces between them
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq "thp_slice"} {
            set box [$inst getBBox]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set spans [lsort -integer -index 0 $spans]

    set moved 0
    set kept  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $row_x0 || $x >= $row_x1 || $y <= $row_y0 || $y >= $row_y1} continue

        set gap {}
        for {set index 1} {$index < [llength $spans]} {incr index} {
            set gap_x0 [lindex $spans [expr {$index - 1}] 1]
            set gap_x1 [lindex $spans $index 0]
            if {$x > $gap_x0 && $x < $gap_x1} {
                set gap [list $gap_x0 $gap_x1]
            }
        }
        if {[llength $gap] && [thp_gap_local $inst {*}$gap]} {
            incr kept
            continue
        }

        if {$y >= $middle} {
            set new_y [expr {$row_y1 + $halo}]
        } else {
            set new_y [expr {$row_y0 - $halo - [$master getHeight]}]
        }
        $inst setLocation [$box xMin] $new_y
        incr moved
    }
    utl::info FLW 905 "channel_cells: $moved cells moved from the slice row into the channels, $kept handoff cells kept in the gaps"
}

# The stock stages legalize right after their repairs, with no step between
# in which to run this, so the command is wrapped once per session.
if {![llength [info commands ::thp_stock_detailed_placement]]} {
    rename ::detailed_placement ::thp_stock_detailed_placement
    proc ::detailed_placement {args} {
        thp_move_to_channels
        return [uplevel 1 [list ::thp_stock_detailed_placement {*}$args]]
    }
}
