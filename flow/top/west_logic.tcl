# ============================================================================
# west_logic.tcl : region registers brought back after placement
# ============================================================================

# The ingress, distributor, configuration, BIST and clock control registers
# belong to the west region, and the realignment's to the east. The global
# placer drew some of them out towards the slices: the BIST fail bits, the
# realignment's slot registers into the channel beside slice 3. Their clock
# trees then spread across the die. Each such register is moved back to the
# edge of its region at its own height, ahead of the scan stitch and
# legalization. The distributor's output registers of the ingress bus stay
# where they are, since they head the bus along the north channel. A fence
# does not serve: the detailed placer then keeps every unnamed gate of these
# units out of the region.
set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set west_edge [[$block getCoreArea] xMax]
set east_edge [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match thp_slice [$master getName]]} {
        set x [lindex [$inst getLocation] 0]
        set west_edge [expr {min($west_edge, $x)}]
        set east_edge [expr {max($east_edge, $x + [$master getWidth])}]
    }
}
set west_edge [expr {$west_edge - 2 * $dbu}]
set east_edge [expr {$east_edge + 2 * $dbu}]

set west_units {u_ingress. u_distributor. u_config. u_mbist. u_clock_ctrl. u_reset_sync.
                ingress_ realign_ config_ top_bist_start}
set moved_west 0
set moved_east 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match {u_distributor.u_split.ing_*} $name]} continue
    lassign [$inst getLocation] x y
    if {[string first u_realign. $name] == 0} {
        if {$x < $east_edge} {
            $inst setLocation $east_edge $y
            incr moved_east
        }
        continue
    }
    foreach prefix $west_units {
        if {[string first $prefix $name] == 0 && $x + [$master getWidth] > $west_edge} {
            $inst setLocation [expr {$west_edge - [$master getWidth]}] $y
            incr moved_west
            break
        }
    }
}
utl::info FLW 958 "west_logic: $moved_west registers moved back to the west region, $moved_east to the east"
