# ============================================================================
# congestion_start.tcl : the global router's first route, before its rounds
# ============================================================================

# Routes the tree stage's database (THP_STAGE, 4_cts by default) once, with
# no rounds that remove overflow, and writes the router's congestion report
# to THP_CONGESTION_REPORT. The overflow of that first route shows where
# the demand exceeds the tracks, before the rounds send nets round the
# crowded edges; scripts/congestion_map.py sums it by region. Runs in a
# level's flow environment.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(THP_STAGE)] ? $::env(THP_STAGE) : "4_cts"}]
if {![info exists ::env(THP_CONGESTION_REPORT)]} {
    utl::error FLW 947 "congestion_start: THP_CONGESTION_REPORT is not set"
}
load_design $stage.odb $stage.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(THP_CONGESTION_REPORT)
