# ============================================================================
# pins.tcl : top pin placement
# ============================================================================

source $::env(THP_ROOT)/flow/common/floorplan_util.tcl

set block   [ord::get_db_block]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_x1  [thp_um [$die xMax]]
set core_x0 [thp_um [$core xMin]]
set core_y0 [thp_um [$core yMin]]
set core_y1 [thp_um [$core yMax]]

# Pins are snapped to the track grid, which is expected.
suppress_message PPL 70

# North: the TAP at the west end, scan inputs, the clock and reset in the
# middle, scan outputs
thp_place_edge_pins [thp_ports jtag_*] north M5 [expr {$core_x0 + 1.0}] [expr {0.08 * $die_x1}]
thp_place_edge_pins [concat scan_en [thp_ports scan_in*]] north M5 [expr {0.15 * $die_x1}] [expr {0.45 * $die_x1}]
thp_place_edge_pins {clk rst_n} north M5 [expr {0.49 * $die_x1}] [expr {0.51 * $die_x1}]
thp_place_edge_pins [thp_ports scan_out*] north M5 [expr {0.55 * $die_x1}] [expr {0.85 * $die_x1}]

# West: the framer stream on the stretch that the bit-allocation memory
# leaves free
lassign [thp_free_stretch west] stream_y0 stream_y1
set stream [concat in_valid in_cfg in_last [thp_ports in_data*] in_ready]
thp_place_edge_pins $stream west M4 [expr {$stream_y0 + 2.0}] [expr {$stream_y1 - 2.0}]

# East: the IFFT bus along the whole edge
set ifft [concat ifft_valid ifft_first [thp_ports ifft_data*]]
thp_place_edge_pins $ifft east M4 [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

thp_check_pins_placed
