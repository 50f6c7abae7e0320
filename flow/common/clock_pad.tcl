# ============================================================================
# clock_pad.tcl : clock arrival and padding helpers after the tree
# ============================================================================

proc thp_arrival {iterm} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

proc thp_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers below a net, through clock buffers and gates
proc thp_branch_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc thp_branch_latency {registers} {
    set arrivals {}
    foreach iterm $registers {
        lappend arrivals [thp_arrival $iterm]
    }
    return [thp_mean $arrivals]
}

set ::thp_pad_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc thp_pad {branch last_buffer count} {
    set block  [ord::get_db_block]
    set input  [$last_buffer findITerm A]
    set net    [$input getNet]
    lassign [$last_buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name   "clkpad_${branch}_[incr ::thp_pad_count($branch)]"
        set buffer [odb::dbInst_create $block $::thp_pad_cell $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $input connect $net
}

# Takes back the pad buffer nearest a buffer's input
proc thp_unpad {branch buffer} {
    set input [$buffer findITerm A]
    set pad   [[[$input getNet] getFirstOutput] getInst]
    if {![string match clkpad_* [$pad getName]]} {
        return 0
    }
    set pad_net [$input getNet]
    $input connect [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr ::thp_pad_count($branch) -1
    return 1
}

# Pads a buffer's input until a latency, which the command prefix measure
# returns, reaches the goal: one buffer first, to learn its delay, then the
# rest at once, then single buffers either way while the goal is more than
# half a buffer away.
proc thp_pad_to {branch buffer measure goal} {
    set ::thp_pad_count($branch) 0
    set latency [{*}$measure]
    if {$goal - $latency <= 8.0} {
        return $latency
    }
    thp_pad $branch $buffer 1
    estimate_parasitics -placement
    set step    [expr {max(5.0, [{*}$measure] - $latency)}]
    set latency [{*}$measure]
    set count   [expr {int(round(($goal - $latency) / $step))}]
    if {$count > 0} {
        thp_pad $branch $buffer $count
        estimate_parasitics -placement
        set latency [{*}$measure]
    }
    for {set round 0} {$round < 6 && abs($goal - $latency) > $step / 2} {incr round} {
        if {$latency < $goal} {
            thp_pad $branch $buffer 1
        } elseif {![thp_unpad $branch $buffer]} {
            break
        }
        estimate_parasitics -placement
        set latency [{*}$measure]
    }
    return $latency
}
