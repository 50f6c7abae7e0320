# ============================================================================
# floorplan.tcl : top slices, macros, keep-outs and pins
# ============================================================================

source $::env(THP_ROOT)/flow/common/floorplan_util.tcl

set block   [ord::get_db_block]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_x1  [thp_um [$die xMax]]
set die_y1  [thp_um [$die yMax]]
set core_x0 [thp_um [$core xMin]]
set core_y0 [thp_um [$core yMin]]
set core_x1 [thp_um [$core xMax]]
set core_y1 [thp_um [$core yMax]]
set channel $::env(THP_CHANNEL)
set halo    1.0

# ============================================================================
# Slices
# ============================================================================

# Four slices in a row, west to east in engine order, all in the same
# orientation, with a gap of THP_SLICE_GAP between each two. The west region
# keeps THP_WEST_WIDTH, and the east region takes the rest of the width.
set slices [thp_macros_of thp_slice]
if {[llength $slices] != 4} {
    utl::error FLW 950 "top floorplan: expected four slices, found [llength $slices]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [thp_um [$slice_master getWidth]]
set slice_height [thp_um [$slice_master getHeight]]
set gap          $::env(THP_SLICE_GAP)
set west_width   $::env(THP_WEST_WIDTH)
set row_width    [expr {4 * $slice_width + 3 * $gap}]
set east_x0      [expr {$west_width + $row_width}]
if {$die_x1 - $east_x0 < $west_width} {
    utl::error FLW 954 "top floorplan: east region [format %.2f [expr {$die_x1 - $east_x0}]] um narrower than the west region"
}

# Slice s is found by its position in the generate loop.
foreach name $slices {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} $name -> position]} {
        utl::error FLW 951 "top floorplan: no slice position in the name $name"
    }
    set slice_x [expr {$west_width + $position * ($slice_width + $gap)}]
    thp_place_macro $name $slice_x $channel R0 $halo
}

# Gaps between slices
#
# No signal crosses a slice east to west below M7, so a gate placed in the
# gap between two slices reaches the east or west region only around the
# slice. Left open, the global placer put the realignment's slot logic in
# the channel west of slice 3, 80 um from its registers, and global routing
# overflowed on 4,369 edges over slice 3. Soft blockages keep the logic out.
# The rows stay, for hold buffers on the handoff across a gap, and every
# other repair cell moves to a channel before legalization
# (channel_cells.tcl). The gaps carry only the handoff wires across them:
# with 12 um gaps, global route used at most 0.3% of the tracks through the
# first two (clean run, make top-channels).
set dbu [$block getDefUnits]
for {set position 0} {$position < 3} {incr position} {
    set gap_x0 [expr {$west_width + ($position + 1) * $slice_width + $position * $gap}]
    set blockage [odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($channel * $dbu)}] \
        [expr {round(($gap_x0 + $gap) * $dbu)}] [expr {round(($channel + $slice_height) * $dbu)}]]
    $blockage setSoft
}

# ============================================================================
# West region
# ============================================================================

# The bit-allocation memory stands against the south part of the west edge,
# mirrored so that its pins face the distributor. The framer pins use the
# edge above it.
set allocation [thp_macros_of fakeram7_256x32]
thp_place_macro [lindex $allocation 0] $core_x0 [expr {$core_y0 + $channel}] MY $halo

# ============================================================================
# East region
# ============================================================================

# Eight realignment banks in two columns of four. The west column is
# mirrored and the east column is not, so both face a shared logic column
# between them. The IFFT output registers take the strip at the east edge.
set banks [thp_macros_of fakeregfile_128x64]
if {[llength $banks] != 8} {
    utl::error FLW 952 "top floorplan: expected eight realignment banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [thp_um [$bank_master getWidth]]
set bank_height [thp_um [$bank_master getHeight]]
set output_strip 8.0
set bank_gap [expr {($core_y1 - $core_y0 - 4 * $bank_height) / 5.0}]
set column_x(0) [expr {$east_x0 + 2.0}]
set column_x(1) [expr {$core_x1 - $output_strip - $bank_width}]

# Bank i is found by its position in the generate loop.
foreach name $banks {
    if {![regexp {\\?\[(\d+)\\?\]} $name -> bank]} {
        utl::error FLW 953 "top floorplan: no bank index in the name $name"
    }
    set column [expr {$bank / 4}]
    set level  [expr {$bank % 4}]
    set bank_y [expr {$core_y0 + $bank_gap + $level * ($bank_height + $bank_gap)}]
    thp_place_macro $name $column_x($column) $bank_y [expr {$column == 0 ? "MY" : "R0"}] $halo
}

# ============================================================================
# Pins
# ============================================================================

# Pins are fixed, so the flow's own pin placement leaves them.
source $::env(THP_ROOT)/flow/top/pins.tcl
