# ============================================================================
# check_flow.tcl : constraint, macro and supply checks of a placed level
# ============================================================================

# THP_CHECK_MODE is flow, func, shift or capture. The SDC is read as
# written, in the mode that sign-off sets through SIGNOFF_MODE.
set check_mode $::env(THP_CHECK_MODE)
if {$check_mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $check_mode
}

source $::env(THP_ROOT)/flow/common/load.tcl
set sdc_log [thp_load_stage $::env(THP_STAGE)]
set block [ord::get_db_block]
set failures {}

proc thp_verdict {failures check_mode} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        utl::error FLW 930 "check_flow ($check_mode, $::env(THP_STAGE)): [llength $failures] faults"
    }
    utl::info FLW 931 "check_flow ($check_mode, $::env(THP_STAGE)): clean"
    exit
}

# ============================================================================
# Constraints
# ============================================================================

# Every message while reading the SDC is taken as a fault: a name that
# matches nothing, a delay on a port of the wrong direction, a bad value.
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        lappend failures "sdc ($check_mode): $line"
    }
}

# Unconstrained endpoints and unclocked registers. The test modes hold the
# root gates' test enable at 1, through which OpenSTA passes no clock edge,
# so those modes are checked for names alone.
if {$check_mode in {flow func}} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set setup_log [utl::teeStringEnd]
    foreach line [split $setup_log "\n"] {
        if {[string trim $line] ne ""} {
            lappend failures "check_setup ($check_mode): $line"
        }
    }
}

# Macros and supplies do not depend on the mode, so only the flow
# session checks them.
if {$check_mode ne "flow"} {
    thp_verdict $failures $check_mode
}

# ============================================================================
# Macros
# ============================================================================

set dbu       [$block getDefUnits]
set grid      [[ord::get_db_tech] getManufacturingGrid]
set core      [$block getCoreArea]
set macros    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: placement status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name: origin ($x, $y) off the manufacturing grid of $grid"
    }
    set halo [$inst getHalo]
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
}

# Every signal pin of a macro lies on a routing track of its layer, across
# the layer's preferred direction.
set on_track {}
foreach inst $macros {
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        if {![dict exists $on_track $layer_name]} {
            set grid [$block findTrackGrid $layer]
            set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
            dict set on_track $layer_name [dict create {*}[concat {*}[lmap value $coordinates {list $value 1}]]]
        }
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {![dict exists [dict get $on_track $layer_name] $centre]} {
            incr off_track
        }
    }
    if {$off_track} {
        lappend failures "macro [$inst getName]: $off_track signal pins off the routing tracks"
    }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance sits on a net of its own kind.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$floating < 10} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr floating
        }
    }
}
if {$floating > 10} {
    lappend failures "supply: [expr {$floating - 10}] more unconnected supply pins"
}

# The legalizer's check and the grid check then run on the macros, taps and
# grid alone, because global placement has not legalized the standard cells.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
        odb::dbInst_destroy $inst
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement on the macros: $message"
}

# Each supply net reaches the macros' and taps' pins through the grid.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend failures "supply: no net $net_name"
        continue
    }
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supply: check_power_grid $net_name: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

thp_verdict $failures $check_mode
