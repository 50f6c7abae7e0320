# ============================================================================
# global_route_post.tcl : setup slack at global route for the gate
# ============================================================================

# Runs at the end of the global-route stage, on its routes and parasitics,
# in the functional mode that the flow is timed in (constraints/thp_top.sdc).
# The worst setup slack and the TNS go to 5_1_grt_func_slack.txt for the
# gate before detailed routing (scripts/grt_gate.py).
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -digits 1
set text [utl::teeStringEnd]
if {![regexp {worst slack max (-?[0-9.]+)} $text found wns] || ![regexp {tns max (-?[0-9.]+)} $text found tns]} {
    utl::error FLW 957 "global_route_post: no worst slack or TNS in: $text"
}
set out [open $::env(RESULTS_DIR)/5_1_grt_func_slack.txt w]
puts $out "wns_ps $wns"
puts $out "tns_ps $tns"
close $out
utl::info FLW 956 "global_route_post: func setup WNS $wns ps, TNS $tns ps at global route"
