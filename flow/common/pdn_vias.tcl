# ============================================================================
# pdn_vias.tcl : grid vias on the SRAM rails widened to a legal M4 width
# ============================================================================

# The kit's SRAM abstracts draw their M4 supply rails 96 nm tall, and the
# grid's V4 arrays onto them take the rail's height for their M4 plate. The
# deck allows no M4 shape whose vertical width is an even multiple of 24 nm
# (M4.W.3), and the second pass's top GDS held 2,398 such plates over the
# slices' SRAMs. Each such plate grows by 12 nm above and below (by its
# enclosure, for a via made from a rule, since the DEF keeps only the
# rule's parameters), which leaves the cuts and the rail where they are.
#
# Only the slice's plates are widened (THP_PDN_VIAS = 1). Inside the
# slice's GDS its SRAM cells are empty, so the top's deck sees each plate
# alone. The top's own SRAMs are black boxes that the deck takes as their
# LEF pins, whose 96 nm rails the plates merge into: widened there in the
# third pass, they bent the rails (108 M4.AUX.3 markers at x = 403 um) and
# one came within M4 spacing of a signal wire, while the second pass's
# unwidened plates there had no marker.
if {!$::env(THP_PDN_VIAS)} {
    utl::info FLW 972 "pdn_vias: not run at this level (THP_PDN_VIAS = 0)"
    exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set step  [expr {int(round(0.024 * [$block getDefUnits]))}]
set fixed 0
foreach via [$block getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
        set height [$box getDY]
        if {$height % $step != 0 || ($height / $step) % 2 != 0} continue
        if {[$via hasParams]} {
            set params [$via getViaParams]
            if {[[$params getBottomLayer] getName] ne "M4"} continue
            $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $step / 2}]
            $via setViaParams $params
        } else {
            odb::dbBox_create $via $layer [$box xMin] [expr {[$box yMin] - $step / 2}] \
                [$box xMax] [expr {[$box yMax] + $step / 2}]
        }
        incr fixed
        utl::info FLW 970 "pdn_vias: [$via getName] M4 plate [$box getDX] x $height widened to [expr {$height + $step}]"
    }
}
utl::info FLW 971 "pdn_vias: $fixed via definitions widened"

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
