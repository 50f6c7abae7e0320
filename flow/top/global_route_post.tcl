# ============================================================================
# global_route_post.tcl : setup slack of sign-off's functional mode at global route
# ============================================================================

# Runs at the end of the global-route stage, on its routes and parasitics.
# The flow's own mode leaves scan_en and the TAP's scan-mode register free
# and times scan_en at the functional period, which sign-off never does: it
# holds both in func (and scan_en in capture) and times scan_en at the 5 ns
# shift period in shift. Sign-off's func mode differs from the flow's mode
# by those two case values alone (constraints/thp_top.sdc, which finds the
# register in the same way), so they are set here, the worst setup slack
# and the TNS are written to 5_1_grt_func_slack.txt for the gate before
# detailed routing (scripts/grt_gate.py), and the values are taken off
# again. In a clean run of the 4 um floorplan, the flow's repair closed at
# -78.0 ps with a scan enable pin as its worst endpoint
# (u_distributor.u_grid.grid_start/SE, 685 endpoints); the func figure of
# that route was not taken, since its parasitics were not kept.
set scan_mode_register [get_cells -filter "ref_name =~ DFF*" u_tap.test_mode*]
if {[llength $scan_mode_register] != 1} {
    utl::error FLW 955 "global_route_post: expected one scan-mode register, found [llength $scan_mode_register]"
}
set scan_mode_pin [get_pins -of_objects $scan_mode_register -filter "direction == output"]
set scan_mode_off [expr {[string match */QN [get_full_name $scan_mode_pin]] ? 1 : 0}]
set_case_analysis $scan_mode_off $scan_mode_pin
set_case_analysis 0 [get_ports scan_en]
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -digits 1
set text [utl::teeStringEnd]
unset_case_analysis $scan_mode_pin
unset_case_analysis [get_ports scan_en]
if {![regexp {worst slack max (-?[0-9.]+)} $text found wns] || ![regexp {tns max (-?[0-9.]+)} $text found tns]} {
    utl::error FLW 957 "global_route_post: no worst slack or TNS in: $text"
}
set out [open $::env(RESULTS_DIR)/5_1_grt_func_slack.txt w]
puts $out "wns_ps $wns"
puts $out "tns_ps $tns"
close $out
utl::info FLW 956 "global_route_post: func setup WNS $wns ps, TNS $tns ps at global route"
