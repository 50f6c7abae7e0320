# ============================================================================
# eco_buffer.tcl : slew repair by buffer insertion on the routed database
# ============================================================================

# Runs in the eco variant after the threshold swaps, at the slow corner, on
# the parasitics that sign-off extracted from the base variant's filled
# database (THP_ECO_SPEF): the swaps change no wire, so those parasitics
# hold for every net that this stage does not touch. A pin whose slew lies
# within THP_ECO_SLEW_MARGIN percent of the slew limit, or over it, gets a
# buffer on its net:
#   - a net of at most four loads, all of them near or over the limit: one
#     buffer halfway along the routed wire from the driver to the furthest
#     load (halfway between the driver and the loads' centre if the net has
#     no wire), driving them all, which halves the wire that each driver
#     sees (the slew of a long resistive wire goes with its square);
#   - a net of at most four loads of which only some are near or over: one
#     buffer for each of those, halfway along the routed wire to it, driving
#     it alone. The top's test_mode leaf of the ninth pass's clean run ran
#     from the west region to the realignment unit's root gate in the east
#     and to two slices' pins in the south; one buffer driving all four from
#     halfway to the furthest load turned 341 ps at that gate into 575 ps;
#   - a larger net: one buffer at the centre of the loads that lie further
#     from the driver than the median load, driving those.
# A register's clock pin whose slew at this corner exceeds
# THP_ECO_CLOCK_SLEW, on a net that also drives clock buffers, moves to the
# output net of the nearest of those buffers, one level down the same tree,
# where its neighbours hang (the top's ingress tree in the ninth pass's
# clean run left one flop on a branch net, 50 um from its driver: 73.1 ps
# at SS and 68.0 ps at TT, against the 60 ps limit at TT). The same
# parasitics are slower at SS than at TT, so a limit under 60 ps at SS
# holds at TT as well.
# New cells go into free sites, every other cell stays where it is, and
# only the nets that the new buffers or moved pins touch are routed again.
#
# The detailed router takes every net's guides, so at the top this stage
# reroutes the whole level from its wires (about 25 minutes for the first
# iteration on eight threads). With THP_ECO_BUFFER = 0 each such net's
# driver moves to SLVT of the same footprint instead, which leaves every
# wire in place (the top's fifth pass).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {![file exists $::env(THP_ECO_SPEF)]} {
    utl::error FLW 960 "eco_buffer: no parasitics at $::env(THP_ECO_SPEF)"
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

# ============================================================================
# Pins near or over the slew limit
# ============================================================================

# Liberty limits every input pin of the kit's cells to 320 ps at SS. The
# session tightens that by the margin, so that the violators' report lists
# every pin within the margin too. The SDC's times are in ps.
set limit [expr {320.0 * (1.0 - $::env(THP_ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 4
set text [utl::teeStringEnd]

# A pin of the timer's reports in the database. The reports write instance
# names without the database's escapes of the brackets that name a generate
# block (g_bank[2].g_tail[0]...).
proc thp_find_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set slash [string last / $name]
        set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$block findITerm "$instance[string range $name $slash end]"]
    }
    return $iterm
}

set nets {}
array unset pins_of
array unset over_pin
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line found name lim slew slack]} {
        continue
    }
    set iterm [thp_find_iterm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 961 "eco_buffer: pin $name of the slew report is not in the database"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        utl::warn FLW 962 "eco_buffer: $name is on clock net [$net getName], left to the tree"
        continue
    }
    if {![info exists pins_of([$net getName])]} {
        lappend nets $net
    }
    lappend pins_of([$net getName]) "$name [format %.1f [expr {$slew * 1.0}]]"
    set over_pin([$iterm getId]) 1
}
utl::info FLW 963 "eco_buffer: [llength $nets] nets with pins over [format %.1f $limit] ps"

# Registers' clock pins over the clock limit
set clock_limit $::env(THP_ECO_CLOCK_SLEW)
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_limit} {
        lappend clock_pins [list [get_full_name $pin] $slew]
    }
}
utl::info FLW 912 "eco_buffer: [llength $clock_pins] register clock pins over [format %.1f $clock_limit] ps"

# Delay cells at the scan enable's port (THP_ECO_SCAN_EN_DELAY of
# THP_ECO_SCAN_EN_CELL; none at the slice)
set scan_en_delay $::env(THP_ECO_SCAN_EN_DELAY)

if {![llength $nets] && ![llength $clock_pins] && !$scan_en_delay} {
    # Nothing to repair: the database stays as the swaps left it.
    exit
}

# ============================================================================
# Drivers to SLVT, where no net may be routed again
# ============================================================================

if {!$::env(THP_ECO_BUFFER)} {
    if {$scan_en_delay} {
        utl::error FLW 932 "eco_buffer: the scan enable's delay cells need new wires, which THP_ECO_BUFFER = 0 does not allow"
    }
    if {[llength $clock_pins]} {
        utl::error FLW 913 "eco_buffer: register clock pins over the limit need wires moved, which THP_ECO_BUFFER = 0 does not allow: $clock_pins"
    }
    set swapped 0
    foreach net $nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            utl::warn FLW 964 "eco_buffer: net [$net getName] has no driver, left alone"
            continue
        }
        set cell [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell found stem flavor]} {
            utl::warn FLW 968 "eco_buffer: driver [$driver getName] of [$net getName] is $cell already, left alone"
            continue
        }
        replace_cell [get_cells [$driver getName]] [get_lib_cells */${stem}SL]
        utl::info FLW 969 "eco_buffer: [$net getName] ($pins_of([$net getName])): [$driver getName] $cell to ${stem}SL"
        incr swapped
    }

    report_check_types -max_slew -violators -digits 4
    utl::info FLW 970 "eco_buffer: $swapped drivers to SLVT, no buffers (THP_ECO_BUFFER = 0)"
    orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
    exit
}

# ============================================================================
# Buffers
# ============================================================================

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

proc thp_xy {iterm} {
    return [[$iterm getInst] getLocation]
}

# The routed path of a net as a graph: each wire point is a node (by its
# x and y; a via joins two layers at one point), and each wire segment an
# edge of its Manhattan length. The router starts a branch anywhere along
# another segment (a via that lands inside an M5 run, say), not only at
# one of its points, so each segment is split at every node that lies
# inside it; without that split the graph of the TAP's test_mode leaf fell
# into three parts, and no load beyond the first branch was reached.
proc thp_wire_graph {net} {
    array set adjacent {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set segments {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            set node [join $point ,]
            if {![info exists adjacent($node)]} {
                set adjacent($node) {}
            }
            if {$last ne "" && $last ne $node} {
                lappend segments [concat [split $last ,] $point]
            }
            set last $node
        }
    }
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        # The segment's own ends and every node inside it, in order along it
        set points [list [list 0 $x0 $y0] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]]
        foreach node [array names adjacent] {
            lassign [split $node ,] x y
            if {($x == $x0 && $y == $y0) || ($x == $x1 && $y == $y1)} continue
            if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend points [list [expr {abs($y - $y0)}] $x $y]
            } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend points [list [expr {abs($x - $x0)}] $x $y]
            }
        }
        set points [lsort -integer -index 0 $points]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set from [join [lrange $a 1 2] ,]
            set to [join [lrange $b 1 2] ,]
            set length [expr {[lindex $b 0] - [lindex $a 0]}]
            lappend adjacent($from) $to $length
            lappend adjacent($to) $from $length
        }
    }
    return [array get adjacent]
}

# The graph's node nearest to the centre of a pin's instance.
proc thp_nearest_node {graph iterm} {
    set box [[$iterm getInst] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach {node edges} $graph {
        lassign [split $node ,] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Shortest routed path from node to node (Dijkstra), as a list of the
# path's nodes and its length, or {} if the two are not joined.
proc thp_route_path {graph from to} {
    array set adjacent $graph
    array set distance [list $from 0]
    array set previous {}
    array set open [list $from 1]
    while {[array size open]} {
        set node {}
        foreach candidate [array names open] {
            if {$node eq "" || $distance($candidate) < $distance($node)} {
                set node $candidate
            }
        }
        unset open($node)
        if {$node eq $to} break
        foreach {next length} $adjacent($node) {
            set through [expr {$distance($node) + $length}]
            if {![info exists distance($next)] || $through < $distance($next)} {
                set distance($next) $through
                set previous($next) $node
                set open($next) 1
            }
        }
    }
    if {![info exists distance($to)]} {
        return {}
    }
    set path [list $to]
    while {[lindex $path 0] ne $from} {
        set path [linsert $path 0 $previous([lindex $path 0])]
    }
    return [list $path $distance($to)]
}

# The point halfway along the routed path from a net's driver to the load
# that lies furthest along the route, or {} when the net has no wire.
proc thp_route_midpoint {net driver loads} {
    set graph [thp_wire_graph $net]
    if {![llength $graph]} {
        return {}
    }
    set from [thp_nearest_node $graph $driver]
    set best {}
    set best_length -1
    foreach load $loads {
        set result [thp_route_path $graph $from [thp_nearest_node $graph $load]]
        if {[llength $result] && [lindex $result 1] > $best_length} {
            lassign $result best best_length
        }
    }
    if {$best_length <= 0} {
        return {}
    }
    set half [expr {$best_length / 2.0}]
    set walked 0.0
    set node [lindex $best 0]
    foreach next [lrange $best 1 end] {
        lassign [split $node ,] x0 y0
        lassign [split $next ,] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $length >= $half} {
            set t [expr {($half - $walked) / double($length)}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}] $best_length]
        }
        set walked [expr {$walked + $length}]
        set node $next
    }
    return {}
}
# ============================================================================
# Clock pins one level down their tree
# ============================================================================

set clock_nets {}
foreach entry $clock_pins {
    lassign $entry name slew
    set iterm [thp_find_iterm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 914 "eco_buffer: clock pin $name is not in the database"
    }
    set net [$iterm getNet]
    lassign [thp_xy $iterm] px py
    set best NULL
    set best_distance 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 915 "eco_buffer: clock pin $name ([format %.1f $slew] ps) has no clock buffer on its net [$net getName] to move to"
    }
    set target [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    foreach touched_net [list $net $target] {
        if {[lsearch -exact $clock_nets $touched_net] < 0} {
            lappend clock_nets $touched_net
        }
    }
    utl::info FLW 916 "eco_buffer: clock pin $name ([format %.1f $slew] ps) moved from [$net getName]\
        to [$target getName] of [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# ============================================================================
# Delay at the scan enable's port
# ============================================================================

# Capture mode times scan_en at the shift period from the port, with its
# minimum input delay counted from the mean clock arrival at the port
# registers. The first buffer of its tree stands beside the port and
# drives SE pins of the ingress branch directly, while that branch's
# clock comes about 64 ps after the mean at SS: hold missed there by
# 66.0 ps at SS and 48.1 ps at FF in flat timing of the thirteenth pass
# (38.2 and 27.1 ps in the top's sign-off on the slice's views). The port
# therefore drives a chain of delay cells, and the chain's last cell the
# port's former loads, so that every path from scan_en gains the same
# delay: six BUFx2 RVT cells turned the flat figures into +69.7 ps at SS
# and +18.1 ps at FF on that database (setup from scan_en kept 463 ps at
# SS), and the seventh adds about 11 ps at FF. The chain stands beside
# the port's first load and is legalized with the other new cells. scan_en
# is held by case analysis in the functional and shift modes, so they do
# not see the chain.
if {$scan_en_delay} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 933 "eco_buffer: no scan_en port net for the delay cells"
    }
    set port_loads [lmap iterm [[$port getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {![llength $port_loads]} {
        utl::error FLW 934 "eco_buffer: the scan_en port drives no cell"
    }
    lassign [thp_xy [lindex $port_loads 0]] px py
    set delay_cell [get_lib_cells */$::env(THP_ECO_SCAN_EN_CELL)]
    if {![llength $delay_cell]} {
        utl::error FLW 935 "eco_buffer: no cell $::env(THP_ECO_SCAN_EN_CELL) for the scan enable's delay"
    }
    set load_pins [lmap iterm $port_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    for {set k 1} {$k <= $scan_en_delay} {incr k} {
        # Each new cell goes between the port's net and the cells that the
        # one before drives, so the first one inserted ends the chain.
        insert_buffer -buffer_cell $delay_cell -load_pins $load_pins \
            -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
            -buffer_name scan_en_delay_$k -net_name scan_en_delay_${k}_net
        set load_pins [lmap iterm [[$port getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        if {[llength $load_pins] != 1} {
            utl::error FLW 937 "eco_buffer: the scan_en port drives [llength $load_pins] pins after delay cell $k, not the one cell"
        }
    }
    utl::info FLW 936 "eco_buffer: $scan_en_delay cells of $::env(THP_ECO_SCAN_EN_CELL) between scan_en and\
        [llength $port_loads] loads at ([format %.2f [expr {$px / double($dbu)}]], [format %.2f [expr {$py / double($dbu)}]])"
}

# ============================================================================
# Buffers on the nets over the slew limit
# ============================================================================

set buffer_cell [get_lib_cells */$::env(THP_ECO_BUFFER_CELL)]
set count 0
proc thp_insert_buffer {net chosen bx by} {
    global count buffer_cell dbu pins_of
    set load_pins [lmap iterm $chosen {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name "eco_slew_$count"
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
        -location [list [expr {$bx / $dbu}] [expr {$by / $dbu}]] -buffer_name $name -net_name ${name}_net
    utl::info FLW 965 "eco_buffer: [$net getName] ($pins_of([$net getName])):\
        $name at ([format %.2f [expr {$bx / $dbu}]], [format %.2f [expr {$by / $dbu}]]) drives [llength $chosen]"
    incr count
}
foreach net $nets {
    set driver NULL
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "NULL" || ![llength $loads]} {
        utl::warn FLW 964 "eco_buffer: net [$net getName] has no driver or no load, left alone"
        continue
    }
    lassign [thp_xy $driver] dx dy
    if {[llength $loads] <= 4} {
        set over [lmap iterm $loads {
            if {![info exists over_pin([$iterm getId])]} continue
            set iterm
        }]
        if {[llength $over] < [llength $loads]} {
            set groups [lmap iterm $over {list $iterm}]
        } else {
            set groups [list $loads]
        }
        foreach group $groups {
            # Halfway along the routed wire, which can detour round a macro
            # (fifth pass: 75 um between driver and load, 190 um routed
            # round slice 1); halfway in a straight line to the group's
            # centre if the net has no wire.
            set midpoint [thp_route_midpoint $net $driver $group]
            if {[llength $midpoint]} {
                lassign $midpoint bx by routed
                utl::info FLW 979 "eco_buffer: [$net getName] routed [format %.1f [expr {$routed / double($dbu)}]] um to the furthest of [llength $group] loads"
            } else {
                set sx 0.0
                set sy 0.0
                foreach iterm $group {
                    lassign [thp_xy $iterm] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                set bx [expr {($dx + $sx / [llength $group]) / 2.0}]
                set by [expr {($dy + $sy / [llength $group]) / 2.0}]
            }
            thp_insert_buffer $net $group $bx $by
        }
    } else {
        set by_distance [lsort -real -index 1 [lmap iterm $loads {
            lassign [thp_xy $iterm] x y
            list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
        }]]
        set chosen [lmap pair [lrange $by_distance [expr {[llength $by_distance] / 2}] end] {lindex $pair 0}]
        set sx 0.0
        set sy 0.0
        foreach iterm $chosen {
            lassign [thp_xy $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        thp_insert_buffer $net $chosen [expr {$sx / [llength $chosen]}] [expr {$sy / [llength $chosen]}]
    }
}

set added {}
foreach inst [$block getInsts] {
    if {![info exists existing([$inst getName])]} {
        lappend added $inst
    }
}
utl::info FLW 966 "eco_buffer: [llength $added] cells added"

# The level's own legalization hook: at the top, channel_cells.tcl moves a
# new cell that lands over a slice or in a gap into the nearer channel, as
# in the placement stages. A buffer placed halfway in a straight line from
# the west region's channel to the realignment unit lies over slice 3, and
# the legalizer alone put it into the 4 um gap beside it.
if {[env_var_exists_and_non_empty PRE_DETAIL_PLACE_TCL]} {
    source $::env(PRE_DETAIL_PLACE_TCL)
}
detailed_placement
foreach inst $added {
    lassign [$inst getLocation] x y
    utl::info FLW 917 "eco_buffer: [$inst getName] placed at ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]])"
}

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
foreach net $clock_nets {
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 967 "eco_buffer: [llength $touched] nets routed again ([llength $clock_nets] clock nets of moved pins)"

# The nets that keep their wires lose their non-default rules. The
# detailed router reads a net's rule from the database and checks the
# net's wires against it: the top's tree stage gives its clock roots double
# spacing, the global router dropped that rule on five region-7 roots to
# relieve congestion (GRT-0273) while the database kept it, and in the
# thirteenth pass this stage's route found 471 markers in its first round
# and 352 after its second, 351 of them metal spacing where clock nets
# meet the rails, then ripped up nets round them in region 7 and stopped
# on a pin there without an access point. The
# wires of these nets stay as the base variant routed them, which
# sign-off's routing and DRC checks judge on the LEF's rules.
set unruled 0
foreach net [$block getNets] {
    if {[lsearch -exact $touched $net] < 0 && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr unruled
    }
}
utl::info FLW 919 "eco_buffer: $unruled untouched nets lose their non-default rule for this route"
global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router can stop on a pin of a net that the stage did not touch, which
# it then finds without an access point (DRT-1231; the top's ECO stage of
# the seventh and thirteenth passes, on a region-7 register's scan enable).
# The wires of every net on that pin's cell then come off, and the route
# runs again in the same session, up to three times. Only if it still
# stops there is every signal wire taken off and the level routed again
# from its guides, as the base variant did: that route moves wires of
# nets that the stage never touched (in the thirteenth pass it left 14
# scan-enable pins of region 7 over the slew limit).
#
# Markers left by a route that ends are written to the stage's report and
# counted by type below; they do not start a new route. In the thirteenth
# pass this session's route held 352 markers when it met the pin, and the
# full route ended with 352, 351 of them metal spacing between clock nets
# and the supply rails; sign-off's routing and DRC checks, which judge the
# result, found none of them.

# The router's last count of violations in its own log, which it prints
# after every round
proc thp_route_markers {log} {
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $log]
    if {![llength $counts]} {
        error "eco_buffer: the detailed route printed no count of violations"
    }
    return [lindex $counts end]
}

set drc_report $::env(REPORTS_DIR)/eco_buffer_drc.rpt
set attempt 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![regexp {Pin (\S+) does not have access point} "$message $route_log" found pin_name]} {
        error $message
    }
    incr attempt
    if {$attempt > 3} {
        break
    }
    set iterm [thp_find_iterm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 938 "eco_buffer: pin $pin_name of the router's message is not in the database"
    }
    set cleared 0
    foreach cell_iterm [[$iterm getInst] getITerms] {
        set net [$cell_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::warn FLW 939 "eco_buffer: the route stopped on $pin_name without an access point;\
        the wires of $cleared nets of its cell come off and the route runs again (attempt $attempt of 3)"
}
if {$failed} {
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    utl::warn FLW 948 "eco_buffer: the route stopped on $pin_name without an access point three times;\
        $destroyed nets are routed again from their guides"
    utl::teeStringBegin
    detailed_route -output_drc $drc_report -verbose 1
    set route_log [utl::teeStringEnd]
}
set markers [thp_route_markers $route_log]
if {$markers > 0} {
    set types {}
    set report [open $drc_report]
    while {[gets $report line] >= 0} {
        if {[regexp {violation type: (.*)$} $line found type]} {
            dict incr types [string trim $type]
        }
    }
    close $report
    dict for {type count} $types {
        utl::warn FLW 918 "eco_buffer: $count router markers of type $type left (eco_buffer_drc.rpt)"
    }
}
utl::info FLW 949 "eco_buffer: route ended with $markers markers"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
