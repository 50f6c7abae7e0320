# ============================================================================
# stitch_run.tcl : stitch a placed database and trace its chains
# ============================================================================

# Runs in the flow's environment (make run) on THP_STAGE, a placed database
# that is not stitched yet. The order file and the stitched database go to
# THP_SCAN_OUT. THP_SCAN_BEFORE and THP_SCAN_AFTER name optional scripts
# that damage the database before or after the stitch, so that the stitch
# or the trace must fail.
source $::env(THP_ROOT)/flow/common/load.tcl
thp_load_stage $::env(THP_STAGE)

file mkdir $::env(THP_SCAN_OUT)
set ::env(RESULTS_DIR) $::env(THP_SCAN_OUT)

if {[info exists ::env(THP_SCAN_BEFORE)]} {
    source $::env(THP_SCAN_BEFORE)
}

source $::env(THP_ROOT)/flow/common/scan_stitch.tcl

if {[info exists ::env(THP_SCAN_AFTER)]} {
    source $::env(THP_SCAN_AFTER)
}

source $::env(THP_ROOT)/tests/cases/scan/check_chains.tcl

write_db $::env(RESULTS_DIR)/$::env(THP_STAGE)_stitched.odb
