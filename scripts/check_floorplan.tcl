# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

# Runs in the flow's environment (make run) with THP_LEVEL slice or top and
# THP_STAGE naming the placed database. Every fault is listed, then the
# script stops with an error if there was any.
source $::env(THP_ROOT)/flow/common/load.tcl
thp_load_stage $::env(THP_STAGE)

set level    $::env(THP_LEVEL)
set block    [ord::get_db_block]
set dbu      [expr {double([$block getDefUnits])}]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}

proc fail {message} {
    upvar failures failures
    lappend failures $message
}

# ============================================================================
# Targets
# ============================================================================

# Utilization is cells, taps and macros over the core at the floorplan.
set targets(slice) {
    utilization    {53.0 55.0}
    halo_um        1.0
    routing_layer  M6
    supply_layer   M6
    sides {
        north {clk rst_n clk_en test_mode scan_* ing_* bist_* busy}
        south {res_*}
        west  {hin_*}
        east  {hout_*}
    }
}
set targets(top) {
    utilization    {}
    halo_um        1.0
    routing_layer  M7
    supply_layer   M9
    sides {
        north {clk rst_n scan_* jtag_*}
        west  {in_*}
        east  {ifft_*}
    }
}
set target $targets($level)

# ============================================================================
# Utilization at the floorplan
# ============================================================================

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
puts [format "utilization at the floorplan  %.1f%%" $utilization]
if {[llength [dict get $target utilization]]} {
    lassign [dict get $target utilization] low high
    if {$utilization < $low || $utilization > $high} {
        fail [format "utilization %.1f%% at the floorplan, outside %.1f to %.1f%%" $utilization $low $high]
    }
}

# ============================================================================
# Macros: keep-out and orientation
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macro in the design"
}

set halo_dbu [expr {round([dict get $target halo_um] * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]

    # Keep-out: a halo of the target width, and no row under it
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "macro $name: no halo"
        set halo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        if {[$halo xMin] < $halo_dbu || [$halo yMin] < $halo_dbu ||
            [$halo xMax] < $halo_dbu || [$halo yMax] < $halo_dbu} {
            fail "macro $name: halo narrower than [dict get $target halo_um] um"
        }
        set halo_box [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lassign $halo_box hx0 hy0 hx1 hy1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $hx1 && $hx0 < [$row_box xMax] &&
            [$row_box yMin] < $hy1 && $hy0 < [$row_box yMax]} {
            fail "macro $name: row [$row getName] runs under its keep-out"
            break
        }
    }

    # Orientation: the edge that carries the signal pins must face logic,
    # so a strip of 4 um beyond it lies in the core and on no other macro.
    # A block with pins on several edges, a slice at the top, is left to its
    # own level's pin sides.
    set pin_edges {}
    set pin_x0 {}
    set pin_y0 {}
    set pin_x1 {}
    set pin_y1 {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set distances [list \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr pin_edges $nearest
        lappend pin_x0 [$pin xMin]
        lappend pin_y0 [$pin yMin]
        lappend pin_x1 [$pin xMax]
        lappend pin_y1 [$pin yMax]
    }
    if {[dict size $pin_edges] != 1} continue
    set pin_edge [lindex [dict keys $pin_edges] 0]
    set pin_x0 [tcl::mathfunc::min {*}$pin_x0]
    set pin_y0 [tcl::mathfunc::min {*}$pin_y0]
    set pin_x1 [tcl::mathfunc::max {*}$pin_x1]
    set pin_y1 [tcl::mathfunc::max {*}$pin_y1]
    set strip [expr {round(4.0 * $dbu)}]
    switch $pin_edge {
        west  {set facing [list [expr {[$box xMin] - $strip}] $pin_y0 [$box xMin] $pin_y1]}
        east  {set facing [list [$box xMax] $pin_y0 [expr {[$box xMax] + $strip}] $pin_y1]}
        south {set facing [list $pin_x0 [expr {[$box yMin] - $strip}] $pin_x1 [$box yMin]]}
        north {set facing [list $pin_x0 [$box yMax] $pin_x1 [expr {[$box yMax] + $strip}]]}
    }
    lassign $facing fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] || $fy0 < [$core yMin] || $fx1 > [$core xMax] || $fy1 > [$core yMax]} {
        fail "macro $name: its pins face the core boundary (orientation [$inst getOrient])"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $fx1 && $fx0 < [$other_box xMax] &&
            [$other_box yMin] < $fy1 && $fy0 < [$other_box yMax]} {
            fail "macro $name: its pins face [$other getName] (orientation [$inst getOrient])"
        }
    }
}

# ============================================================================
# Pin sides
# ============================================================================

proc edge_of {bterm} {
    upvar die die
    set box [$bterm getBBox]
    set distances [list \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
    set best ""
    set nearest ""
    foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $side
        }
    }
    return $best
}

set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern [regsub {\[.*$} $name ""]]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        fail "pin $name: no side is planned for it"
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        fail "pin $name: not placed"
        continue
    }
    set side [edge_of $bterm]
    if {$side ne $expected} {
        fail "pin $name: on the $side edge, planned $expected"
    }
    incr checked
}
puts "pins on their planned sides  $checked"

# The TAP sits at the west end of the top's north edge, the clock and reset
# in its middle fifth.
if {$level eq "top"} {
    set width [$die dx]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [$bterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        if {[string match jtag_* $name] && $centre > 0.25 * $width} {
            fail "pin $name: not at the west end of the north edge"
        }
        if {$name in {clk rst_n} && abs($centre - 0.5 * $width) > 0.1 * $width} {
            fail "pin $name: not in the middle of the north edge"
        }
    }
}

# ============================================================================
# Routing layers
# ============================================================================

set routing_layer [dict get $target routing_layer]
if {$::env(MAX_ROUTING_LAYER) ne $routing_layer} {
    fail "signal routing stops at $::env(MAX_ROUTING_LAYER), planned $routing_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName]: on [$layer getName], above $routing_layer"
            }
        }
    }
}

# The supply reaches its planned top layer: the slice's pins, the top's mesh.
set supply_layer [dict get $target supply_layer]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$level eq "slice"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    } else {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {$supply_layer ni $layers} {
        fail "supply $net_name: nothing on $supply_layer"
    }
}

# ============================================================================
# Scan
# ============================================================================

# Every core-clock flop is a scan flop, and every scan flop's enable is
# driven from the scan_en port.
set plain_flops 0
set scan_flops 0
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[string match DFFHQN* [$master getName]]} {
        incr plain_flops
    }
}
puts "scan flops on clk             $scan_flops"
if {$plain_flops} {
    fail "scan: $plain_flops flops on clk are not scan flops"
}
if {$level eq "slice" && !$scan_flops} {
    fail "scan: no scan flop on clk"
}
set unreached 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue

    # Walk back through the enable's buffer tree to its source.
    set net [$enable getNet]
    set source ""
    while {$net ne "NULL" && $source eq ""} {
        if {[llength [$net getBTerms]]} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set source none
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source ne "scan_en"} {
        incr unreached
    }
}
if {$unreached} {
    fail "scan: $unreached scan enables not driven from scan_en"
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    utl::error FLW 940 "check_floorplan ($level): [llength $failures] faults"
}
utl::info FLW 941 "check_floorplan ($level): floorplan and scan targets met"
