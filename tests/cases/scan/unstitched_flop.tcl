# ============================================================================
# unstitched_flop.tcl : bad input, one flop taken out of its chain
# ============================================================================

# Sourced after the stitch. The flop at position 10 of segment 2 takes its
# own output as scan input again, so the trace must stop with FLW-0980.
set order [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $order line] >= 0} {
    if {[regexp {^2 10 (\S+)$} $line -> broken]} break
}
close $order

set inst [[ord::get_db_block] findInst $broken]
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm QN] getNet]
