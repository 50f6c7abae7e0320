# ============================================================================
# load.tcl : open a stage database with the source SDC
# ============================================================================

# Reads the libraries of every corner in CORNERS, the stage's database and
# the constraints as written, and returns what read_sdc printed.
proc thp_load_stage {stage} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$stage.odb
    if {[string match {4_*} $stage] || [string match {5_*} $stage] || [string match {6_*} $stage]} {
        set ::clock_tree_built 1
    }
    utl::teeStringBegin
    read_sdc $::env(THP_SDC)
    set sdc_log [utl::teeStringEnd]
    source $::env(PLATFORM_DIR)/setRC.tcl
    return $sdc_log
}
