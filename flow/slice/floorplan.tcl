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

# The engine that takes the handoff from the slice's west edge is engine
# 2s. Each macro belongs to the engine whose instance name leads its own.
set engine_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend engine_names [lindex [split [$inst getName] .] 0]
    }
}
set engine_names [lsort -unique $engine_names]
set west_engine [thp_first_reached [lindex [thp_ports hin_u_re*] 0] $engine_names]
if {[llength $engine_names] != 2 || $west_engine eq ""} {
    utl::error FLW 920 "slice floorplan: expected two engines with macros, one fed by hin_u_re,\
        found $engine_names"
}
set east_engine [lindex [lsearch -all -inline -not -exact $engine_names $west_engine] 0]

foreach engine {0 1} engine_name [list $west_engine $east_engine] {
    foreach master {fakeregfile_64x64 fakeram7_128x64 fakeregfile_32x46} role {queues coefficients histories} {
        set found [lsearch -all -inline -glob [thp_macros_of $master] "$engine_name.*"]
        if {[llength $found] != 1} {
            utl::error FLW 921 "slice floorplan: engine $engine_name has [llength $found] $master macros"
        }
        lappend $role [lindex $found 0]
    }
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

