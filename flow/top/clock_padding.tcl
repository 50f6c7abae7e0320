# ============================================================================
# clock_padding.tcl : top branches delayed to the slices' latency
# ============================================================================

# Each top branch is delayed once, by buffers ahead of the last trunk buffer
# beside its root gate, until its registers are clocked with the slices'
# registers. A slice's registers are clocked at its pin's arrival plus the
# latency that its slow timing view gives for its own tree.

source $::env(THP_ROOT)/flow/common/clock_pad.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# Placement estimates read the tree later than its routed wires do, while a
# chain of pad buffers keeps its delay. In the second pass the unpadded
# realignment branch read 544.7 ps at SS here and 427 ps routed (0.78), and
# the always-on branch, 219 ps of it pad buffers, came out 46 ps after the
# registers' mean. Each branch is padded by THP_PAD_SCALE of its distance
# to the target, so that branches meet once routed.
set ::thp_pad_scale [expr {[info exists ::env(THP_PAD_SCALE)] ? $::env(THP_PAD_SCALE) : 0.78}]
proc thp_scaled_goal {latency target} {
    return [expr {$latency + $::thp_pad_scale * ($target - $latency)}]
}

# ============================================================================
# Registers behind a branch's inner gates
# ============================================================================

# The tree builder splits a net that feeds both gates and registers into a
# tree for the gates and one for the registers (named after the net with
# _regs), and does not balance the two. Registers behind the realignment's
# entry gates came out later than the branch's other registers, so the
# registers' tree is delayed at its root to meet them.
foreach {branch last_buffer} $::thp_branch_roots {
    set gate NULL
    foreach iterm [[[$last_buffer findITerm Y] getNet] getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set regs_net  [$block findNet "[$gated_net getName]_regs"]
    if {$regs_net eq "NULL"} continue

    set direct [thp_branch_registers $regs_net]
    array unset is_direct
    foreach iterm $direct {
        set is_direct($iterm) 1
    }
    set inner {}
    foreach iterm [thp_branch_registers $gated_net] {
        if {![info exists is_direct($iterm)]} {
            lappend inner $iterm
        }
    }
    if {![llength $inner]} continue
    set goal   [thp_branch_latency $inner]
    set before [thp_branch_latency $direct]
    set after  [thp_pad_to ${branch}_regs [[$regs_net getFirstOutput] getInst] [list thp_branch_latency $direct] \
        [thp_scaled_goal $before $goal]]
    utl::info FLW 998 "clock_padding: [$regs_net getName] [llength $direct] registers at [format %.1f $before] ps,\
        behind inner gates [llength $inner] at [format %.1f $goal] ps, $::thp_pad_count(${branch}_regs) buffers,\
        now [format %.1f $after] ps"
}

# ============================================================================
# Target latency
# ============================================================================

set view [open [lindex $::env(THP_BLOCK_SLOW_LIBS) 0]]
set view_text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
        $view_text found slice_latency]} {
    utl::error FLW 995 "clock_padding: no clock tree latency in the slice's slow view"
}

# The target is the latest of the slice pairs' registers and the top
# branches' own, since a branch can only be delayed.
set slice_arrivals {}
set latest 0.0
foreach {pair buffer pins} $::thp_pair_roots {
    foreach pin $pins {
        lappend slice_arrivals [thp_arrival $pin]
    }
    set latest [expr {max($latest, [thp_mean [lmap pin $pins {thp_arrival $pin}]] + $slice_latency)}]
}
foreach {branch last_buffer} $::thp_branch_roots {
    set latest [expr {max($latest, [thp_branch_latency [thp_branch_registers [[$last_buffer findITerm Y] getNet]]])}]
}
set target $latest
utl::info FLW 996 "clock_padding: slice pins at [format %.1f [tcl::mathfunc::min {*}$slice_arrivals]]\
    to [format %.1f [tcl::mathfunc::max {*}$slice_arrivals]] ps, slice latency $slice_latency ps,\
    target [format %.1f $target] ps"

# Slice pairs: the pins' mean arrival plus the slice's latency meets the
# target.
proc thp_pin_latency {pins latency} {
    return [expr {[thp_mean [lmap pin $pins {thp_arrival $pin}]] + $latency}]
}
foreach {pair buffer pins} $::thp_pair_roots {
    set before [thp_pin_latency $pins $slice_latency]
    set after  [thp_pad_to $pair $buffer [list thp_pin_latency $pins $slice_latency] [thp_scaled_goal $before $target]]
    utl::info FLW 999 "clock_padding: $pair slice registers at [format %.1f $before] ps,\
        $::thp_pad_count($pair) buffers, now [format %.1f $after] ps"
}

# ============================================================================
# Branches
# ============================================================================

foreach {branch last_buffer} $::thp_branch_roots {
    set registers [thp_branch_registers [[$last_buffer findITerm Y] getNet]]
    set before    [thp_branch_latency $registers]
    set latency   [thp_pad_to $branch $last_buffer [list thp_branch_latency $registers] [thp_scaled_goal $before $target]]
    utl::info FLW 997 "clock_padding: $branch [llength $registers] registers at [format %.1f $before] ps,\
        $::thp_pad_count($branch) buffers, now [format %.1f $latency] ps"
}
detailed_placement
estimate_parasitics -placement
