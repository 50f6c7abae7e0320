# ============================================================================
# pins.tcl : slice pin placement
# ============================================================================

source $::env(THP_ROOT)/flow/common/floorplan_util.tcl

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [thp_um [$core xMin]]
set core_y0 [thp_um [$core yMin]]
set core_x1 [thp_um [$core xMax]]
set core_y1 [thp_um [$core yMax]]

# The handoff pins take the longest stretch of the west and east edges that
# no macro or keep-out covers.
lassign [thp_free_stretch west] west_y0 west_y1
lassign [thp_free_stretch east] east_y0 east_y1
set middle_y0 [expr {max($west_y0, $east_y0)}]
set middle_y1 [expr {min($west_y1, $east_y1)}]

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
