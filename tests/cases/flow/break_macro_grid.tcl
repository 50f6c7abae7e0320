# ============================================================================
# break_macro_grid.tcl : copy of a placed slice with a macro off grid
# ============================================================================

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set macro [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]] 0]
set inst [[ord::get_db_block] findInst $macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 1}]
$inst setPlacementStatus FIRM
puts "moved $macro by one database unit"
write_db $::env(RESULTS_DIR)/3_3_place_gp_bad_grid.odb
