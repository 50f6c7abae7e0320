# ============================================================================
# place_repair.tcl : long-wire buffering and setup repair after placement
# ============================================================================

# Global routing puts long nets on M2 and M3 at 36 to 46 ohm/um, where an
# unbuffered wire of 300 um costs 400 ps that placement estimates never
# show. A level as wide as the top caps each wire between buffers.
if {[info exists ::env(THP_MAX_WIRE_LENGTH)]} {
    estimate_parasitics -placement
    repair_design -max_wire_length $::env(THP_MAX_WIRE_LENGTH)
    detailed_placement
}

# The tone loop is fixed at two cycles, so its registers take SLVT flops,
# whose clock-to-output and setup times are the shortest of the kit.
set loop_registers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match {u_*.u_loop.*} [$inst getName]] && ![string match {u_*.loop_*} [$inst getName]]} continue
    if {![regsub {^(SDFH[^_]*_ASAP7_75t_)L$} $master_name {\1SL} fast_name]} continue
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
    incr loop_registers
}
utl::info FLW 906 "place_repair: $loop_registers tone-loop registers on SLVT"

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
