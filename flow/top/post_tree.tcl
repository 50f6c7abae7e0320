# ============================================================================
# post_tree.tcl : top steps on the built tree, ahead of timing repair
# ============================================================================

# The branches are padded to the slices' latency first (clock_padding.tcl),
# then the TAP clock's far leaves get buffers of their own and the reset
# synchronizer's reset pins a delay of their own.
source $::env(THP_ROOT)/flow/top/clock_padding.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc thp_env_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A buffer at (x, y) on a net, driving the given input pins from a net of
# its own
proc thp_split_buffer {name master net x y loads sig_type} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType $sig_type
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm connect $output
    }
    return $buffer
}

proc thp_pin_center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ============================================================================
# Root gate enable registers
# ============================================================================

# Each enable register hangs on its gate's trunk net, ahead of the gate,
# and takes a buffer of its own there, delayed like a branch to the
# padding target. At the gate's own clock (second pass) realign_enable
# took its data from clock control 317 ps after it was clocked and missed
# setup by 84.6 ps at SS, and config_enable, a port register, stood 72.6 ps
# from the registers' mean. Delayed to the target, the enable still reaches
# its gate more than half a cycle ahead of the gate's next edge.
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach {branch register_clock} $::thp_enable_registers {
    lassign [$register_clock getAvgXY] found x y
    set tap    [thp_split_buffer ${branch}_enable_tap $tap_master [$register_clock getNet] $x $y \
        [list $register_clock] CLOCK]
    estimate_parasitics -placement
    set before [thp_branch_latency [list $register_clock]]
    set after  [thp_pad_to ${branch}_enable $tap [list thp_branch_latency [list $register_clock]] \
        [thp_scaled_goal $before $target]]
    utl::info FLW 984 "post_tree: [[$register_clock getInst] getName] at [format %.1f $before] ps,\
        $::thp_pad_count(${branch}_enable) buffers, now [format %.1f $after] ps"
}

# ============================================================================
# TAP clock leaves
# ============================================================================

# The TAP's registers lie in a line along the north channel, and the tree
# builder's leaves for jtag_tck reached up to 96 um from their buffer: the
# second pass read 86.9 ps of clock pin slew at TT on three TAP registers,
# against 60 ps. Registers farther than THP_TCK_LEAF_REACH um from their
# leaf buffer take a buffer of their own at their centre.
set reach  [expr {[thp_env_value THP_TCK_LEAF_REACH 40] * $dbu}]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split  0
set moved  0
foreach net [$block getNets] {
    if {![string match clknet_*jtag_tck [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    lassign [thp_pin_center $far] center_x center_y
    thp_split_buffer clktck_leaf_[incr split] $master $net $center_x $center_y $far CLOCK
    incr moved [llength $far]
}
utl::info FLW 980 "post_tree: $split TAP clock leaves split, $moved registers on buffers of their own"

# ============================================================================
# Reset synchronizer
# ============================================================================

# In the test modes rst_n is a scan input, timed against the registers'
# mean arrival, while the synchronizer's registers on the always-on tree
# are clocked later: the second pass missed removal at their reset pins by
# 31.6 ps at SS and 9.2 ps at FF in shift and capture. Their reset pins take
# a chain of THP_RESET_SYNC_DELAY buffers of their own. In the functional
# mode the path has no hold check and a bound of one period.
set stages [thp_env_value THP_RESET_SYNC_DELAY 4]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set resets {}
foreach inst [$block getInsts] {
    if {![string match u_reset_sync.* [$inst getName]]} continue
    set iterm [$inst findITerm RESETN]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend resets $iterm
    }
}
if {![llength $resets]} {
    utl::error FLW 981 "post_tree: no reset pins in u_reset_sync"
}
# Design repair can spread the pins over more than one branch of the port's
# buffer tree, so each branch takes a chain of its own.
set branches [dict create]
foreach iterm $resets {
    dict lappend branches [[$iterm getNet] getName] $iterm
}
set chain 0
dict for {name pins} $branches {
    incr chain
    lassign [thp_pin_center $pins] center_x center_y
    set net [[lindex $pins 0] getNet]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set suffix [expr {$chain == 1 ? $stage : "${chain}_$stage"}]
        set buffer [thp_split_buffer rstsync_delay_$suffix $master $net $center_x $center_y $pins SIGNAL]
        set net    [[$buffer findITerm Y] getNet]
    }
}
utl::info FLW 983 "post_tree: [llength $resets] synchronizer reset pins on $chain nets, each behind $stages delay buffers"
detailed_placement

# ============================================================================
# Wires of the moved registers
# ============================================================================

# The enable registers moved beside their gates after placement, which left
# long wires on their data and scan inputs (406 ps of slew at
# realign_enable's data pin in the second pass), so design repair runs
# again here.
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
