# ============================================================================
# floorplan.tcl : slice macros, keep-outs and pins
# ============================================================================

source $::env(THP_ROOT)/flow/common/floorplan_util.tcl

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [thp_um [$core xMin]]
set core_y0 [thp_um [$core yMin]]
set core_x1 [thp_um [$core xMax]]
set core_y1 [thp_um [$core yMax]]

# ============================================================================
# Macros
# ============================================================================

# Each engine's three macros stand against its outer edge, engine 2s on the
# west and engine 2s+1 on the east. Mirroring the west column turns every
# macro's pin edge towards the engine's logic. The input queue sits at the
# north beside the ingress pins, the coefficients and history at the south,
# and the handoff pins use the free middle of the edge.
set edge_gap  5.0
set macro_gap 3.0
set halo      1.0

set queues       [thp_macros_of fakeregfile_64x64]
set coefficients [thp_macros_of fakeram7_128x64]
set histories    [thp_macros_of fakeregfile_32x46]
if {[llength $queues] != 2 || [llength $coefficients] != 2 || [llength $histories] != 2} {
    utl::error FLW 920 "slice floorplan: expected two of each macro, found\
        [llength $queues] queues, [llength $coefficients] coefficient and\
        [llength $histories] history memories"
}

foreach engine {0 1} orientation {MY R0} {
    foreach name [list [lindex $queues $engine] [lindex $coefficients $engine] [lindex $histories $engine]] {
        set master [[$block findInst $name] getMaster]
        set width($name)  [thp_um [$master getWidth]]
        set height($name) [thp_um [$master getHeight]]
    }
    set queue       [lindex $queues $engine]
    set coefficient [lindex $coefficients $engine]
    set history     [lindex $histories $engine]

    foreach name [list $queue $coefficient $history] {
        set x($name) [expr {$engine == 0 ? $core_x0 : $core_x1 - $width($name)}]
    }
    set queue_y       [expr {$core_y1 - $edge_gap - $height($queue)}]
    set coefficient_y [expr {$core_y0 + $edge_gap}]
    set history_y     [expr {$coefficient_y + $height($coefficient) + $macro_gap}]

    thp_place_macro $queue       $x($queue)       $queue_y       $orientation $halo
    thp_place_macro $coefficient $x($coefficient) $coefficient_y $orientation $halo
    thp_place_macro $history     $x($history)     $history_y     $orientation $halo
}

# ============================================================================
# Pins
# ============================================================================

# Pins are fixed, so the flow's own pin placement leaves them.
source $::env(THP_ROOT)/flow/slice/pins.tcl
