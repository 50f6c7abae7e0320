# ============================================================================
# eco_buffer.tcl : slew repair by buffer insertion on the routed database
# ============================================================================

# Runs in the eco variant after the threshold swaps, at the slow corner, on
# the parasitics that sign-off extracted from the base variant's filled
# database (THP_ECO_SPEF): the swaps change no wire, so those parasitics
# hold for every net that this stage does not touch. A pin whose slew lies
# within THP_ECO_SLEW_MARGIN percent of the slew limit, or over it, gets a
# buffer on its net:
#   - a net of at most four loads: one buffer halfway between the driver and
#     the loads' centre, driving them all, which halves the wire that each
#     driver sees (the slew of a long resistive wire goes with its square);
#   - a larger net: one buffer at the centre of the loads that lie further
#     from the driver than the median load, driving those.
# New cells go into free sites, every other cell stays where it is, and
# only the nets that the new buffers touch are routed again.
#
# The detailed router takes every net's guides, so on the top this stage
# would reroute the whole level. There (THP_ECO_BUFFER = 0) each such net's
# driver moves to SLVT of the same footprint instead, which leaves every
# wire in place.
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

set nets {}
array unset pins_of
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line found name lim slew slack]} {
        continue
    }
    set iterm [$block findITerm $name]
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
}
utl::info FLW 963 "eco_buffer: [llength $nets] nets with pins over [format %.1f $limit] ps"
if {![llength $nets]} {
    # Nothing to repair: the database stays as the swaps left it.
    exit
}

# ============================================================================
# Drivers to SLVT, where no net may be routed again
# ============================================================================

if {!$::env(THP_ECO_BUFFER)} {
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
set buffer_cell [get_lib_cells */$::env(THP_ECO_BUFFER_CELL)]
set count 0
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
        set chosen $loads
    } else {
        set by_distance [lsort -real -index 1 [lmap iterm $loads {
            lassign [thp_xy $iterm] x y
            list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
        }]]
        set chosen [lmap pair [lrange $by_distance [expr {[llength $by_distance] / 2}] end] {lindex $pair 0}]
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $chosen {
        lassign [thp_xy $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $chosen]}]
    set cy [expr {$sy / [llength $chosen]}]
    if {[llength $loads] <= 4} {
        set bx [expr {($dx + $cx) / 2.0}]
        set by [expr {($dy + $cy) / 2.0}]
    } else {
        set bx $cx
        set by $cy
    }
    set load_pins [lmap iterm $chosen {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name "eco_slew_$count"
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
        -location [list [expr {$bx / $dbu}] [expr {$by / $dbu}]] -buffer_name $name -net_name ${name}_net
    utl::info FLW 965 "eco_buffer: [$net getName] ([llength $loads] loads; $pins_of([$net getName])):\
        $name at ([format %.2f [expr {$bx / $dbu}]], [format %.2f [expr {$by / $dbu}]]) drives [llength $chosen]"
    incr count
}

set added {}
foreach inst [$block getInsts] {
    if {![info exists existing([$inst getName])]} {
        lappend added $inst
    }
}
utl::info FLW 966 "eco_buffer: [llength $added] cells added"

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
utl::info FLW 967 "eco_buffer: [llength $touched] nets routed again"
global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_buffer_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
