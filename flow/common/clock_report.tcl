# ============================================================================
# clock_report.tcl : clock arrival by branch after the tree
# ============================================================================

# Reports, for the one corner loaded, the clock arrival at every register
# clock pin grouped by the root gate above it, the arrival at each hardened
# block's clock pin with the latency that the block's view gives, the worst
# clock pin slew and the count of hold buffers.
source $::env(THP_ROOT)/flow/common/load.tcl
thp_load_stage $::env(THP_STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(THP_CLOCK_REPORT) w]

proc thp_pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Root of a clock pin: the topmost gate above it, with the nearest gate
# where that differs, or the clock port for a pin behind no gate
proc thp_root {iterm} {
    set gates {}
    set net   [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    set port "?"
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
    }
    if {![llength $gates]} {
        return "$port always-on"
    }
    if {[llength $gates] == 1} {
        return [lindex $gates end]
    }
    return "[lindex $gates end] below [lindex $gates 0]"
}

# ============================================================================
# Registers and blocks
# ============================================================================

array unset arrivals
set worst_slew 0.0
set worst_pin  ""
set slew_over  0
set clock_pins 0
set slow_pins  {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        if {[string match ICG* [$master getName]]} continue
        set pin [get_pins [thp_pin_name $iterm]]

        if {[$master isBlock] && ![string match fake* [$master getName]]} {
            lappend arrivals(block:[$inst getName]) [get_property $pin arrival_max_rise]
            continue
        }
        set group [expr {[string match fake* [$master getName]] ? "sram" : "registers"}]
        lappend arrivals([thp_root $iterm]:$group) [get_property $pin arrival_max_rise]

        set slew [get_property $pin slew_max]
        incr clock_pins
        if {$slew > 60.0} {
            incr slew_over
            lappend slow_pins "[thp_pin_name $iterm] [format %.1f $slew] [$net getName]"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [thp_pin_name $iterm]
        }
    }
}

# Latency of a hardened block's own tree, from its view
set block_latency 0.0
foreach lib [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $lib]/thp_slice] {
        set view_file [get_property $lib filename]
        set view [open $view_file]
        regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
            [read $view] found block_latency
        close $view
    }
}

puts $report "Clock arrival by root at corner $::env(CORNERS), stage $::env(THP_STAGE) (ps)"
puts $report [format "%-52s %6s %8s %8s %8s" root pins min mean max]
foreach key [lsort [array names arrivals]] {
    set values $arrivals($key)
    set count  [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    if {[string match block:* $key]} {
        set key "$key (+$block_latency)"
        set values [list [expr {[tcl::mathfunc::min {*}$values] + $block_latency}] \
            [expr {[tcl::mathfunc::max {*}$values] + $block_latency}]]
        set mean [expr {$mean + $block_latency}]
    }
    puts $report [format "%-52s %6d %8.1f %8.1f %8.1f" $key $count \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts $report "clock pin slew: worst [format %.1f $worst_slew] ps at $worst_pin, $slew_over of $clock_pins pins over 60 ps"
puts $report "hold buffers: $hold_buffers"
foreach line [lrange $slow_pins 0 39] {
    puts $report "  slew over 60 ps: $line"
}
close $report
