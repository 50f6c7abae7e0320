# ============================================================================
# clock_plan.tcl : top clock trunk, root gates and tree nets
# ============================================================================

# The top's clock is built in three parts. A trunk of buffers runs from the
# clk port along the north channel to every root point: each pair of slices'
# clock pins, each root gate of a top branch and the always-on registers.
# Each root gate stands at the centre of its branch's sinks. The tree
# builder then builds only the branches below the root points, and
# clock_padding.tcl delays each top branch once, ahead of its gate, to the
# slices' register latency.

set block       [ord::get_db_block]
set dbu         [$block getDefUnits]
set clock_port  [$block findBTerm clk]
set clock_net   [$clock_port getNet]
set ::thp_trunk_cell  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::thp_repeat_span [expr {60 * $dbu}]

set ::thp_repeater_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::thp_repeater_span [expr {40 * $dbu}]

proc thp_center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc thp_clock_buffer {name x y input_net} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::thp_trunk_cell $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# A chain of trunk buffers from a start point to an end point, first along
# the channel and then across, with a repeater every 60 um. Returns the net
# of the last buffer, which stands at the end point.
proc thp_trunk_chain {name from_net from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {max(1, int(ceil(double($length) / $::thp_repeat_span)))}]
    set net $from_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set walked [expr {double($length) * $stage / $stages}]
        set along  [expr {min($walked, abs($to_x - $from_x))}]
        set across [expr {$walked - $along}]
        set x [expr {round($from_x + ($to_x >= $from_x ? $along : -$along))}]
        set y [expr {round($from_y + ($to_y >= $from_y ? $across : -$across))}]
        set net [thp_clock_buffer ${name}_$stage $x $y $net]
    }
    return $net
}

# Repeaters on a register input whose driver stands more than 40 um away,
# one every 40 um along the same path as the trunk chains. Design repair
# sized such nets at placement, before the register moved, and the router
# then took them on the lower metals: realign_enable's scan enable read
# 511 ps of slew at sign-off over 127 um from a BUFx12f.
proc thp_repeat_input {iterm} {
    set block [ord::get_db_block]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        return 0
    }
    set driver NULL
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            set driver $load
        }
    }
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [[$driver getInst] getLocation] from_x from_y
    lassign [[$iterm getInst] getLocation] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int(ceil(double($length) / $::thp_repeater_span))}]
    if {$stages < 2} {
        return 0
    }

    $iterm disconnect
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_repeater"
    set name [string map {$ _ . _} $name]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set walked [expr {double($length) * $stage / $stages}]
        set along  [expr {min($walked, abs($to_x - $from_x))}]
        set across [expr {$walked - $along}]
        set x [expr {round($from_x + ($to_x >= $from_x ? $along : -$along))}]
        set y [expr {round($from_y + ($to_y >= $from_y ? $across : -$across))}]
        set repeater [odb::dbInst_create $block $::thp_repeater_cell ${name}_$stage]
        set output   [odb::dbNet_create $block ${name}_${stage}_net]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
    return [expr {$stages - 1}]
}

# ============================================================================
# Root points
# ============================================================================

set slice_pins   {}
set root_gates   {}
set always_on    {}
set lockups      {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend root_gates $iterm
    } elseif {[string match DLL* [$master getName]]} {
        lappend lockups $iterm
    } else {
        lappend always_on $iterm
    }
}
if {[llength $slice_pins] != 4 || [llength $root_gates] != 3 || [llength $always_on] == 0} {
    utl::error FLW 990 "clock_plan: expected 4 slice pins, 3 root gates and always-on registers on clk,\
        found [llength $slice_pins], [llength $root_gates] and [llength $always_on]"
}

# Slices from west to east, in pairs
set slice_pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1] > 0 ? 1 : -1}
}}} $slice_pins]

# ============================================================================
# Root gates at their branches
# ============================================================================

# Each gate moves to the centre of the sinks on its own clock, and the
# register that drives its enable stands beside it. That register is
# clocked from the gate's own trunk net, ahead of the gate: on the
# always-on tree it launched a whole branch tree after the gate's clock, and
# the ingress gate's enable missed its setup by 80 ps. Its clock is delayed
# after the tree is built (post_tree.tcl).
set tree_nets {}
array unset enable_register
foreach gate_clock $root_gates {
    set gate       [$gate_clock getInst]
    set gated_net  [[$gate findITerm GCLK] getNet]
    set sinks      [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    lassign [thp_center $sinks] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED

    # The enable's driver, ahead of any buffers that repair put in and of the
    # inverter that turns the scan flop's QN into its output
    set enable_register($gate) {}
    set register [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst]
    set between  {}
    while {[regexp {^(BUF|INV)} [[$register getMaster] getName]]} {
        lappend between $register
        set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[[$register getMaster] isSequential]} {
        $register setLocation [expr {$gate_x - 2 * $dbu}] $gate_y

        # The buffers and the inverter between the register and the gate
        # follow it. Left where placement put them, beside clock control,
        # they took realign_enable's output across the die and back, 350 ps.
        foreach cell $between {
            $cell setLocation [expr {$gate_x - $dbu}] $gate_y
        }
        foreach iterm [$register getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                set repeaters [thp_repeat_input $iterm]
                if {$repeaters > 0} {
                    utl::info FLW 994 "clock_plan: $repeaters repeaters on [$register getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set register_clock [$register findITerm CLK]
        set always_on [lsearch -all -inline -not -exact $always_on $register_clock]
        lappend enable_register($gate) $register_clock
    } else {
        utl::warn FLW 993 "clock_plan: the enable of [$gate getName] comes from [$register getName], not a register"
    }

    utl::info FLW 991 "clock_plan: [$gate getName] at ([expr {$gate_x / double($dbu)}],\
        [expr {$gate_y / double($dbu)}]) for [llength $sinks] sinks"
}

# ============================================================================
# Trunk
# ============================================================================

proc thp_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set ::thp_pair_roots {}
lassign [$clock_port getFirstPinLocation] found port_x port_y
set channel_y [expr {$port_y - 4 * $dbu}]
set trunk_net [thp_clock_buffer clktrunk_root $port_x $channel_y $clock_net]

# Slice pairs: one buffer midway between the two pins drives both, so the
# two wires are equal, and each pin is driven by a buffer of its own beside
# it. The slice's timing view holds its input constraints as single values,
# taken with a sharp edge at its clock pin. Driven straight from the
# midpoint over 40 um, slice 0's pin read 66 ps of slew at FF in the clean
# run; the slice's first buffer then took 45 ps, not the view's 25, and flat
# timing read a hold miss of 1.1 ps into slice 0 where the top's sign-off
# on the views read +19.3 ps on the same path.
foreach {west_pin east_pin} $slice_pins pair {west east} {
    lassign [$west_pin getAvgXY] found west_x west_y
    lassign [$east_pin getAvgXY] found east_x east_y
    set pair_x   [expr {($west_x + $east_x) / 2}]
    set pair_net [thp_trunk_chain clktrunk_$pair $trunk_net $port_x $channel_y $pair_x $channel_y]
    foreach pin [list $west_pin $east_pin] {
        lassign [$pin getAvgXY] found pin_x pin_y
        set position [lsearch -exact $slice_pins $pin]
        $pin connect [thp_clock_buffer clktrunk_slice_$position $pin_x [expr {$pin_y + $dbu}] $pair_net]
    }
    lappend ::thp_pair_roots clktrunk_$pair [thp_driver $pair_net] [list $west_pin $east_pin]
    set pair_nets([[$west_pin getInst] getName]) $pair_net
    set pair_nets([[$east_pin getInst] getName]) $pair_net
}

# Lockup latches: each slice's latches stand at its scan inputs and take the
# top's clock from a buffer of their own on that slice's pair net. They are
# clocked ahead of the top's registers, which leaves their data a hold
# margin of nearly the whole tree.
foreach slice_pin $slice_pins {
    set slice [[$slice_pin getInst] getName]
    set latches {}
    foreach latch $lockups {
        set nets [list [[[$latch getInst] findITerm Q] getNet]]
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$inst getName] eq $slice} {
                    lappend latches $latch
                } elseif {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    if {![llength $latches]} continue
    lassign [thp_center $latches] latch_x latch_y
    set name "clktrunk_lockup_[lsearch -exact $slice_pins $slice_pin]"
    set latch_net [thp_clock_buffer $name $latch_x [expr {$latch_y + $dbu}] $pair_nets($slice)]
    foreach latch $latches {
        $latch connect $latch_net
    }
}

# Root gates: the chain ends beside the gate on a net of its own, where the
# branch's padding goes in after the tree is built.
set ::thp_branch_roots {}
set ::thp_enable_registers {}
foreach gate_clock $root_gates {
    set gate [$gate_clock getInst]
    lassign [$gate getLocation] gate_x gate_y
    set name "clktrunk_[lindex [split [$gate getName] .] 0]"
    set gate_net [thp_trunk_chain $name $trunk_net $port_x $channel_y [expr {$gate_x - 3 * $dbu}] $gate_y]
    $gate_clock connect $gate_net
    foreach register_clock $enable_register($gate) {
        $register_clock connect $gate_net
        lappend ::thp_enable_registers $name $register_clock
    }
    lappend ::thp_branch_roots $name [thp_driver $gate_net]
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Always-on registers: their own net, from a chain that ends at their centre
lassign [thp_center $always_on] always_x always_y
set always_net [thp_trunk_chain clktrunk_always_on $trunk_net $port_x $channel_y $always_x $always_y]
foreach iterm $always_on {
    $iterm connect $always_net
}
lappend ::thp_branch_roots clktrunk_always_on [thp_driver $always_net]
lappend tree_nets [$always_net getName]

# ============================================================================
# Nets for the tree builder
# ============================================================================

# The other clock inputs (the TAP's jtag_tck) get a stock tree of their own.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$bterm eq $clock_port || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend tree_nets [$net getName]
            break
        }
    }
}

# Gates below the root gates, such as the realignment's entry gates, get
# trees of their own.
set pending $tree_nets
while {[llength $pending] > 0} {
    set net_name [lindex $pending 0]
    set pending  [lrange $pending 1 end]
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
        set below [[[$inst findITerm GCLK] getNet] getName]
        if {[lsearch -exact $tree_nets $below] < 0} {
            lappend tree_nets $below
            lappend pending $below
        }
    }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 992 "clock_plan: trunk built, trees on [llength $tree_nets] nets"
