# ============================================================================
# reset_clock.tcl : ungated slice registers clocked at the mean arrival
# ============================================================================

# The reset and gate enable registers run on the ungated clock beside the
# root gate at the clock pin. They take a buffer of their own from the pin's
# net, delayed by buffers until they are clocked with the mean arrival of
# all registers, which sign-off's port skew and the port budgets count from.
# Hung on a wire of their own across the slice, they were clocked 61 ps
# after that mean once routed, and rst_n missed hold into the reset register.
#
# The goal is set at the tree stage on placement estimates, where the tree
# reads later than once routed while a chain of pad buffers does not. In the
# second pass the mean arrival (signoff's midway of early and late) read
# 340.6 ps at SS on the tree stage's estimates and 290.8 ps routed, and the
# padded registers 391.9 ps (latest arrival) on estimates and 374.1 ps
# (midway) routed. The latest arrival of the padded registers that lands
# them on the routed mean is therefore 0.895 of the mean on estimates
# (THP_RESET_CLOCK_SCALE); the chain was aimed at the unscaled gated mean
# then and came out 83 ps late.
source $::env(THP_ROOT)/flow/common/clock_pad.tcl
source /opt/signoff/sdc.tcl

set block      [ord::get_db_block]
set clock_net  [[$block findBTerm clk] getNet]
set gate       [$block findInst u_gate.u_icg]
set gated      [thp_branch_registers [[$gate findITerm GCLK] getNet]]
array unset is_gated
foreach iterm $gated {
    set is_gated($iterm) 1
}
set ungated {}
foreach iterm [thp_branch_registers $clock_net] {
    if {![info exists is_gated($iterm)]} {
        lappend ungated $iterm
    }
}
if {![llength $ungated]} {
    utl::error FLW 925 "reset_clock: no ungated registers on [$clock_net getName]"
}

# A buffer of their own on the pin's net, beside them
lassign [[lindex $ungated 0] getAvgXY] found tap_x tap_y
set tap     [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkreset_tap]
set tap_net [odb::dbNet_create $block clkreset_tap_net]
$tap_net setSigType CLOCK
[$tap findITerm A] connect $clock_net
[$tap findITerm Y] connect $tap_net
$tap setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
$tap setPlacementStatus PLACED
foreach iterm $ungated {
    $iterm connect $tap_net
}

# Tree buffers left without loads
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1} {
            set net [$output getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
}

estimate_parasitics -placement
set scale  [expr {[info exists ::env(THP_RESET_CLOCK_SCALE)] ? $::env(THP_RESET_CLOCK_SCALE) : 0.895}]
set mean   [mean_clock_arrival clk [lindex $::env(CORNERS) 0]]
if {$mean <= 0.0} {
    utl::error FLW 927 "reset_clock: no mean clock arrival on the built tree"
}
set goal   [expr {$scale * $mean}]
set before [thp_branch_latency $ungated]
set after  [thp_pad_to reset $tap [list thp_branch_latency $ungated] $goal]
utl::info FLW 926 "reset_clock: [llength $ungated] ungated registers at [format %.1f $before] ps,\
    mean arrival [format %.1f $mean] ps, goal [format %.1f $goal] ps (scale $scale),\
    $::thp_pad_count(reset) buffers, now [format %.1f $after] ps; $removed idle tree buffers removed"
detailed_placement
estimate_parasitics -placement
