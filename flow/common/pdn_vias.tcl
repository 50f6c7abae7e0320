# ============================================================================
# pdn_vias.tcl : grid vias on the SRAM rails widened to a legal M4 width
# ============================================================================

# The kit's SRAM abstracts draw their M4 supply rails 96 nm tall, and the
# grid's V4 arrays onto them take the rail's height for their M4 plate. The
# deck allows no M4 shape whose vertical width is an even multiple of 24 nm
# (M4.W.3), and the second pass's top GDS held 2,398 such plates over the
# slices' SRAMs, whose cells are empty in the slice's GDS. Each such plate
# gets an M4 patch of the grid's net, 12 nm taller above and below, which
# leaves the cuts and the rail where they are.
#
# The via definitions stay as generated. The third pass widened the
# definition itself (its enclosure), and the top's grid generates a
# definition of the same name (via4_5_216_96_2_1_250_58): the merged GDS
# then held one via cell with both plates, and over the top's own SRAMs,
# which the deck takes as their LEF pins, the 120 nm plate stepped out of
# the 96 nm rail (108 M4.AUX.3 markers in the third pass, 214 in the fourth
# with the top's definition unwidened). The top has no such plate alone
# and runs nothing here (THP_PDN_VIAS = 0).
if {!$::env(THP_PDN_VIAS)} {
    utl::info FLW 972 "pdn_vias: not run at this level (THP_PDN_VIAS = 0)"
    exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set step  [expr {int(round(0.024 * [$block getDefUnits]))}]

# M4 plates of even-multiple height in each via definition, relative to
# the via's origin
array unset plates
foreach via [concat [$block getVias] [[ord::get_db_tech] getVias]] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
        set height [$box getDY]
        if {$height % $step != 0 || ($height / $step) % 2 != 0} continue
        lappend plates($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set m4 [[ord::get_db_tech] findLayer M4]
set patched 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        set patches {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {$via eq "NULL" || ![info exists plates($via)]} continue
            lassign [$sbox getViaXY] x y
            foreach plate $plates($via) {
                lassign $plate x1 y1 x2 y2
                lappend patches [list [expr {$x + $x1}] [expr {$y + $y1 - $step / 2}] \
                    [expr {$x + $x2}] [expr {$y + $y2 + $step / 2}]]
            }
        }
        foreach patch $patches {
            odb::dbSBox_create $swire $m4 {*}$patch STRIPE
            incr patched
        }
    }
}
foreach via [array names plates] {
    utl::info FLW 970 "pdn_vias: [$via getName] has M4 plates of [join [lmap p $plates($via) {expr {[lindex $p 3] - [lindex $p 1]}}] {, }] nm"
}
utl::info FLW 971 "pdn_vias: $patched M4 patches over via plates"

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
