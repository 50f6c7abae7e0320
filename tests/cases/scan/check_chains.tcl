# ============================================================================
# check_chains.tcl : trace scan chains against their order file
# ============================================================================

# Follows each chain forward from its scan_in port through the netlist,
# independently of the stitch, and compares the flops met with the order
# file. Stops with an error on any fault.

proc thp_trace_passes {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Input pins and output ports that a net reaches through buffers
proc thp_trace_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[thp_trace_passes $inst]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {lappend loads {*}[thp_trace_loads [$pin getNet]]}
            }
        } else {
            lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {lappend loads [list PORT [$bterm getName]]}
    }
    return $loads
}

proc thp_check_chains {order_file} {
    set block    [ord::get_db_block]
    set failures {}

    # Order file
    array set listed {}
    set handle [open $order_file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} continue
        if {![regexp {^([0-9]+) ([0-9]+) (\S+)$} $line -> segment position name]} {
            lappend failures "order file line not understood: $line"
            continue
        }
        lappend listed($segment) [list $position $name]
    }
    close $handle

    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {lappend scan_flops [$inst getName]}
    }

    # Chains by the netlist
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {lappend inputs [list $bit $bterm]}
    }
    set seen {}
    set sizes {}
    foreach input [lsort -integer -index 0 $inputs] {
        lassign $input k port
        set traced {}
        set net [$port getNet]
        set end ""
        while {$end eq ""} {
            set loads [thp_trace_loads $net]
            set scan_loads {}
            set other {}
            foreach load $loads {
                lassign $load owner pin
                if {$pin eq "SI"} {lappend scan_loads $owner} else {lappend other $load}
            }
            if {[llength $scan_loads] > 1} {
                set end "branch into [llength $scan_loads] scan inputs"
            } elseif {[llength $scan_loads] == 1} {
                set name [lindex $scan_loads 0]
                if {$name in $traced} {
                    set end "loop at $name"
                    break
                }
                lappend traced $name
                set net [[[$block findInst $name] findITerm QN] getNet]
            } else {
                set end $other
            }
        }

        # The chain ends on scan_out[k], directly or through the lockup
        # latch, partition segment and partition scan output at the top.
        set reached ""
        foreach load $end {
            lassign $load owner pin
            if {$owner eq "PORT" && $pin eq "scan_out\[$k\]"} {set reached $pin}
            if {$owner ne "PORT" && $pin eq "D" && [string match DLL* [[[$block findInst $owner] getMaster] getName]]} {
                foreach entered [thp_trace_loads [[[$block findInst $owner] findITerm Q] getNet]] {
                    lassign $entered partition partition_pin
                    if {![regexp {^scan_in\[([0-9]+)\]$} $partition_pin -> bit]} continue
                    set partition_out [[$block findInst $partition] findITerm "scan_out\[$bit\]"]
                    foreach final [thp_trace_loads [$partition_out getNet]] {
                        if {$final eq [list PORT "scan_out\[$k\]"]} {
                            set reached "$owner, $partition $partition_pin, scan_out\[$k\]"
                        }
                    }
                }
            }
        }
        if {$reached eq ""} {
            lappend failures "chain $k: after [llength $traced] flops reaches $end, not scan_out\[$k\]"
        }

        set expected {}
        if {[info exists listed($k)]} {
            foreach entry [lsort -integer -index 0 $listed($k)] {
                lappend expected [lindex $entry 1]
            }
        }
        if {$traced ne $expected} {
            set first 0
            while {[lindex $traced $first] eq [lindex $expected $first]} {incr first}
            lappend failures "chain $k: traced [llength $traced] flops, listed [llength $expected], first difference at position $first"
        }
        puts [format "chain %2d  %4d flops  scan_in\[%d\] -> %s" $k [llength $traced] $k $reached]
        lappend seen {*}$traced
        lappend sizes [llength $traced]

        # Synchronizer stages never end a chain, and a first stage is
        # followed by the register that its output feeds.
        set last [lindex $traced end]
        for {set position 0} {$position < [llength $traced]} {incr position} {
            set name [lindex $traced $position]
            if {![string match *first_stage* $name]} continue
            set next [lindex $traced [expr {$position + 1}]]
            if {$next eq "" || $next eq $last} {
                lappend failures "chain $k: synchronizer $name ends the chain or is followed by its last flop"
                continue
            }
            set data_loads {}
            foreach load [thp_trace_loads [[[$block findInst $name] findITerm QN] getNet]] {
                if {[lindex $load 1] ne "SI"} {lappend data_loads [lindex $load 0]}
            }
            set feeds 0
            foreach owner [lsort -unique $data_loads] {
                if {$owner eq $next} {incr feeds}
                set inst [$block findInst $owner]
                if {$inst eq "NULL"} continue
                foreach pin [$inst getITerms] {
                    if {![$pin isOutputSignal]} continue
                    foreach load [thp_trace_loads [$pin getNet]] {
                        if {[lindex $load 0] eq $next && [lindex $load 1] eq "D"} {incr feeds}
                    }
                }
            }
            if {!$feeds} {
                lappend failures "chain $k: synchronizer $name is followed by $next, which it does not feed"
            }
            puts "chain $k: synchronizer $name at $position, then $next"
        }
    }

    # Every scan flop lies in exactly one chain.
    set unique [lsort -unique $seen]
    if {[llength $unique] != [llength $seen]} {
        lappend failures "[expr {[llength $seen] - [llength $unique]}] flops lie in more than one chain"
    }
    set missing 0
    foreach name $scan_flops {
        if {[lsearch -sorted $unique $name] < 0} {incr missing}
    }
    if {$missing} {
        lappend failures "$missing of [llength $scan_flops] scan flops lie in no chain"
    }

    set shortest [tcl::mathfunc::min {*}$sizes]
    set longest  [tcl::mathfunc::max {*}$sizes]
    puts "chains [llength $sizes], flops [llength $seen] of [llength $scan_flops], lengths $shortest to $longest"
    if {$longest - $shortest > 1} {
        lappend failures "segment lengths $shortest to $longest"
    }

    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        utl::error FLW 980 "check_chains: [llength $failures] faults"
    }
    puts "check_chains: PASS"
}

thp_check_chains $::env(RESULTS_DIR)/scan_chains.txt
