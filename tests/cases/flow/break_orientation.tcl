# ============================================================================
# break_orientation.tcl : copy of a placed slice with a macro turned round
# ============================================================================

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] from MY to R0"
        break
    }
}
write_db $::env(RESULTS_DIR)/3_3_place_gp_bad_orientation.odb
