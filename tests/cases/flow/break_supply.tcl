# ============================================================================
# break_supply.tcl : copy of a placed slice with a floating supply pin
# ============================================================================

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
        puts "disconnected [$inst getName]/VDD"
        break
    }
}
write_db $::env(RESULTS_DIR)/3_3_place_gp_bad_supply.odb
