# ============================================================================
# no_scan_flops.tcl : bad input, every scan flop removed
# ============================================================================

# Sourced ahead of the stitch, which must stop with FLW-0962.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
