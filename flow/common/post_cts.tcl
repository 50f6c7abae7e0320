# ============================================================================
# post_cts.tcl : SRAM clocks on the register tree, then timing repair
# ============================================================================

# ============================================================================
# SRAM clock pins
# ============================================================================

foreach entry $::thp_sram_clocks {
    lassign $entry iterm partner
    $iterm connect [$partner getNet]
}
utl::info FLW 942 "post_cts: [llength $::thp_sram_clocks] SRAM clock pins on register leaf nets"

# ============================================================================
# Timing repair
# ============================================================================

# The SDC is read again so that port budgets count from the mean arrival of
# the built tree. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(THP_SDC)
estimate_parasitics -placement

# The top's scan paths cross between branches whose trees differ by up to
# 130 ps, which takes more hold buffers than the default share of 20%.
repair_timing_helper -max_buffer_percent 40

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
