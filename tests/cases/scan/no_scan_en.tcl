# ============================================================================
# no_scan_en.tcl : bad input, the scan enable port removed
# ============================================================================

# Sourced ahead of the stitch, which must stop with FLW-0960.
odb::dbBTerm_destroy [[ord::get_db_block] findBTerm scan_en]
