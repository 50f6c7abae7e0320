# ============================================================================
# root_gate.tcl : slice root clock gate beside the clock pin
# ============================================================================

source $::env(THP_ROOT)/flow/common/floorplan_util.tcl

# The slice's root gate stands in the top row under the clock pin, so that
# the top's tree ends at the pin and the slice's own tree starts there. The
# two registers on the ungated clock, the gate's enable and the reset, stand
# beside it. All three are fixed after the tap cells, in the first free
# sites nearest the pin.
set block [ord::get_db_block]
set gate  [$block findInst u_gate.u_icg]
if {$gate eq "NULL"} {
    utl::error FLW 922 "root_gate: no root clock gate u_gate.u_icg"
}
set clock_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x    [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set top_row    NULL
foreach row [$block getRows] {
    if {$top_row eq "NULL" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
        set top_row $row
    }
}
set site_width [[$top_row getSite] getWidth]
set row_x0     [lindex [$top_row getOrigin] 0]
set row_y      [lindex [$top_row getOrigin] 1]
# The gate and the registers on the pin's net, as one group of cells
set group [list $gate]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend group $inst
    }
}
set gate_width 0
foreach inst $group {
    incr gate_width [[$inst getMaster] getWidth]
}

# Cells already in the top row, the tap cells among them
set taken {}
foreach inst [$block getInsts] {
    if {$inst in $group || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}

set start [expr {$row_x0 + ($clock_x - $gate_width / 2 - $row_x0) / $site_width * $site_width}]
set gate_x ""
for {set step 0} {$step < 200 && $gate_x eq ""} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        set free 1
        foreach span $taken {
            if {$candidate < [lindex $span 1] && $candidate + $gate_width > [lindex $span 0]} {
                set free 0
            }
        }
        if {$free} {
            set gate_x $candidate
            break
        }
    }
}
if {$gate_x eq ""} {
    utl::error FLW 924 "root_gate: no free sites in the top row near the clock pin"
}
set x $gate_x
foreach inst $group {
    $inst setOrient          [$top_row getOrient]
    $inst setLocation        $x $row_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}
utl::info FLW 923 "root_gate: [llength $group] cells from ([thp_um $gate_x], [thp_um $row_y]),\
    clock pin at [thp_um $clock_x]"
