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

set middle_y0 0.0
set middle_y1 0.0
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

    set middle_y0 [expr {max($middle_y0, $history_y + $height($history) + $halo)}]
    set middle_y1 [expr {$engine == 0 ? $queue_y - $halo : min($middle_y1, $queue_y - $halo)}]
}

# ============================================================================
# Pins
# ============================================================================

# Pins are snapped to the track grid, which is expected.
suppress_message PPL 70

# North: test controls, ingress bus and status, with the clock in the middle
# of the edge. M5 carries the north and south pins, M4 the west and east.
set ingress_data [thp_ports ing_data*]
set north [concat \
    [thp_ports scan_in*] scan_en test_mode rst_n clk_en bist_start \
    ing_valid [thp_ports ing_cmd*] [thp_ports ing_group*] [thp_ports ing_engine*] [thp_ports ing_slice*] \
    [lrange $ingress_data 0 31] clk [lrange $ingress_data 32 end] \
    [thp_ports ing_credit*] busy bist_done [thp_ports bist_fail*] [thp_ports scan_out*]]
thp_place_edge_pins $north north M5 [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# South: the result bus
set south [concat res_valid res_engine res_parity [thp_ports res_pair*] [thp_ports res_data*]]
thp_place_edge_pins $south south M5 [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]

# West and east: the handoff, in the same order on both edges so that each
# hout bit lines up with the next slice's hin bit across the channel
set handoff_fields {valid kind* profile* u_re* u_im*}
set west {}
set east {}
foreach field $handoff_fields {
    lappend west {*}[thp_ports hin_$field]
    lappend east {*}[thp_ports hout_$field]
}
thp_place_edge_pins $west west M4 [expr {$middle_y0 + 2.0}] [expr {$middle_y1 - 2.0}]
thp_place_edge_pins $east east M4 [expr {$middle_y0 + 2.0}] [expr {$middle_y1 - 2.0}]

thp_check_pins_placed
