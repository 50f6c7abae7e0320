# ============================================================================
# pdn_vias.tcl : SRAM supply rails drawn in the slice's own layout
# ============================================================================

# The kit's SRAM abstracts draw their M4 supply rails 96 nm tall, and the
# grid's V4 arrays onto them take the rail's height for their M4 plate. The
# deck allows no short M4 shape whose vertical width is an even multiple of
# 24 nm (M4.W.3). Inside the rail the plate is legal, but the slice's SRAM
# cells are empty in its GDS, so the top's deck saw each plate alone (2,398
# markers in the second pass). Each M4 supply rail of every SRAM is
# therefore drawn again as a special wire of its net, exactly over the
# LEF's rail, and the plates stay as generated.
#
# Taller plates failed both ways. Widened definitions (third and fourth
# passes) and M4 patches over the plates (fourth pass) stepped out of the
# 96 nm rails, which the slice's deck draws from the LEF pins (M4.AUX.3,
# "M4 may not bend": 22 markers at the slice, and at the top, whose grid
# generates a via definition of the same name, 108 and 214); a widened copy
# under a name of its own read the same 22 at the slice (fifth pass). The
# top's own SRAMs are black boxes to its deck as well, and it runs nothing
# here (THP_PDN_VIAS = 0).
if {!$::env(THP_PDN_VIAS)} {
    utl::info FLW 972 "pdn_vias: not run at this level (THP_PDN_VIAS = 0)"
    exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# A box of a master in the die's coordinates
proc thp_place_box {inst box} {
    set bbox   [$inst getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0      { }
        MX      { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY      { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180    {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        default { utl::error FLW 975 "pdn_vias: [$inst getName] is placed [$inst getOrient]" }
    }
    return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
        [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
}

set block [ord::get_db_block]

# Each drawn rail stops 100 nm short of the LEF rail's ends. The macros'
# signal pins on M4 sit 24 nm beyond a rail's end on the same track, which
# the top's deck judges against the drawn rail (M4.S.2, 40 nm: 30 markers
# at slice 3's coefficient SRAM in the fifth pass); the plates lie well
# inside the rails.
set inset [expr {int(round(0.1 * [$block getDefUnits]))}]
set drawn 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    incr macros
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 973 "pdn_vias: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set swires [$net getSWires]
        if {![llength $swires]} {
            utl::error FLW 974 "pdn_vias: supply net [$net getName] has no special wiring"
        }
        set swire [lindex $swires 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
                lassign [thp_place_box $inst $box] x1 y1 x2 y2
                if {$x2 - $x1 <= $y2 - $y1} {
                    utl::error FLW 976 "pdn_vias: an M4 rail of [$inst getName] is not horizontal"
                }
                odb::dbSBox_create $swire $layer [expr {$x1 + $inset}] $y1 [expr {$x2 - $inset}] $y2 STRIPE
                incr drawn
            }
        }
    }
}
utl::info FLW 971 "pdn_vias: $drawn M4 supply rails drawn over $macros SRAMs"

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
