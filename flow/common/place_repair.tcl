# ============================================================================
# place_repair.tcl : setup repair at both corners after placement
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
