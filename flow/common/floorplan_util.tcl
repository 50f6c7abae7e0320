# ============================================================================
# floorplan_util.tcl : helpers for macro and pin placement
# ============================================================================

proc thp_um {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDefUnits])}]
}

# Macro instances of one master, sorted by name
proc thp_macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Places a macro with its lower left corner at (x, y) in um, fixes it and
# gives it a placement halo.
proc thp_place_macro {name x y orientation halo} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_block] getDefUnits]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Port names that match a pattern, bus bits in ascending order
proc thp_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        utl::error FLW 910 "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Spreads pins evenly along one die edge between two coordinates in um.
proc thp_place_edge_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set layer_width [thp_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set depth [expr {4 * $layer_width}]
    set count [llength $names]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north {set location [list $along [thp_um [$die yMax]]]; set size [list $layer_width $depth]}
            south {set location [list $along [thp_um [$die yMin]]]; set size [list $layer_width $depth]}
            west  {set location [list [thp_um [$die xMin]] $along]; set size [list $depth $layer_width]}
            east  {set location [list [thp_um [$die xMax]] $along]; set size [list $depth $layer_width]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Every signal port must have a place, or the flow would place it itself.
proc thp_check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        utl::error FLW 911 "ports without a place: [lrange $missing 0 9]"
    }
}

# The longest stretch of a west or east core edge, in um, that no macro and
# its halo touches
proc thp_free_stretch {edge} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set covered {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
        if {($edge eq "west" && [$box xMin] <= [$core xMin] + $margin) ||
            ($edge eq "east" && [$box xMax] >= [$core xMax] - $margin)} {
            lappend covered [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set best {}
    set from [$core yMin]
    foreach span [concat [lsort -integer -index 0 $covered] [list [list [$core yMax] [$core yMax]]]] {
        lassign $span low high
        if {![llength $best] || $low - $from > [lindex $best 1] - [lindex $best 0]} {
            set best [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    return [list [thp_um [lindex $best 0]] [thp_um [lindex $best 1]]]
}

# The first of the named instance groups that a port's fanout reaches,
# searched breadth first through at most four levels of cells
proc thp_first_reached {port groups} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name [[$iterm getInst] getName]
                foreach group $groups {
                    if {[string match "$group.*" $name]} {
                        return $group
                    }
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}
