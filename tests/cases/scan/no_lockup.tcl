# ============================================================================
# no_lockup.tcl : bad input, one lockup latch bypassed at the top
# ============================================================================

# Sourced ahead of the stitch on the top. The latch of chain 5 goes and its
# data net drives the slice directly, so the stitch must stop with FLW-0966.
set block     [ord::get_db_block]
set latch     [$block findInst {g_chain\[5\].u_lockup.u_latch}]
set port_net  [[$latch findITerm D] getNet]
set slice_net [[$latch findITerm Q] getNet]
odb::dbInst_destroy $latch
foreach iterm [$slice_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
}
odb::dbNet_destroy $slice_net
