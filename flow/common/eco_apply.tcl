# ============================================================================
# eco_apply.tcl : threshold swaps of the ECO on the routed database
# ============================================================================

# Each line of 6_0_eco_swaps.txt names an instance and its new master, of
# the same footprint, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set list  [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 975 "eco_apply: no instance $name or master $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $list
utl::info FLW 976 "eco_apply: $count cells swapped"

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
