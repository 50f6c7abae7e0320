# ============================================================================
# flat_timing.tcl : flat timing of the top with its four slices
# ============================================================================

# sta takes no script arguments, so the inputs come as FLAT_* environment
# variables, one mode and corner a session.
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc finish {} {
    global failures report
    if {[llength $failures]} {
        puts $report "VERDICT FAIL [llength $failures]"
        foreach message $failures {
            puts $report "FAIL $message"
        }
        close $report
        exit 1
    }
    puts $report "VERDICT PASS"
    close $report
    exit 0
}

proc figure {args} {
    global report
    puts $report [join $args "  "]
    puts [join $args "  "]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
file mkdir [file dirname $::env(FLAT_REPORT)]
set report [open $::env(FLAT_REPORT) w]
puts $report "FLAT mode $mode corner $corner"

set root [file normalize [file join [file dirname [info script]] ..]]
set sdc  $root/constraints/thp_top.sdc
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
                 $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $sdc]
foreach path $inputs {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}
if {$mode ni {func shift capture}} {
    fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
if {[llength $failures]} {
    finish
}

# ============================================================================
# Libraries of the corner
# ============================================================================

# The kit's three threshold flavours at the corner, and the typical view of
# the SRAMs, which the constraints derate by twice the margin.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set process [dict get {slow SS fast FF} $corner]
set libraries {}
# The releases are those that the platform names.
foreach flavour {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release]
    }
}
if {[llength $libraries] != 15} {
    fail "found [llength $libraries] kit libraries of corner $corner in $lib_dir, expected 15"
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64} {
    if {![file readable $lib_dir/$macro.lib]} {
        fail "missing SRAM view $lib_dir/$macro.lib"
    }
    lappend libraries $lib_dir/$macro.lib
}
if {[llength $failures]} {
    finish
}
foreach library $libraries {
    read_liberty $library
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The slice's netlist defines thp_slice, which the top's netlist instantiates
# four times, so the design links flat.
foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    if {[catch {read_verilog $netlist} message]} {
        fail "netlist $netlist: $message"
        finish
    }
}
if {[catch {link_design thp_top} message]} {
    fail "link: $message"
    finish
}

set slices {}
foreach inst [get_cells -filter "ref_name == thp_slice" *] {
    if {![regexp {g_slice\[([0-9])\]} [get_full_name $inst] -> position]} {
        fail "slice instance [get_full_name $inst] has no position in its name"
        continue
    }
    dict set slices $position $inst
}
if {[lsort [dict keys $slices]] ne {0 1 2 3}} {
    fail "slice instances found at positions [lsort [dict keys $slices]], expected 0 to 3"
    finish
}

# Each copy's parasitics come from the one extraction of the slice, so a
# net inside the slice is annotated as it was routed there.
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "parasitics $::env(FLAT_TOP_SPEF): $message"
    finish
}
dict for {position inst} $slices {
    if {[catch {read_spef -path [get_full_name $inst] $::env(FLAT_SLICE_SPEF)} message]} {
        fail "parasitics $::env(FLAT_SLICE_SPEF) of slice $position: $message"
        finish
    }
}

# Every loaded net must carry parasitics, or its slack is that of an ideal
# wire. The tree builder's dummy loads drive no net and are left out.
set annotation [file rootname $::env(FLAT_REPORT)]_parasitics.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics: the annotation report cannot be read"
} else {
    set loaded 0
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
        if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "parasitics: unannotated driver $name is not in the design"
            continue
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    figure "PARASITICS" "unannotated_drivers $unannotated" "of_them_with_loads $loaded" \
        "partially_annotated_drivers $partial"
    if {$loaded > 0} {
        fail "parasitics: $loaded drivers of loaded nets without parasitics"
    }
}

# ============================================================================
# Constraints of the mode
# ============================================================================

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "constraints: $message"
    finish
}
set_propagated_clock [all_clocks]

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA: the
# constant makes the gate's conditional arcs true, which retires its default
# arc, the only one that rises. In shift and capture every clock gate is
# therefore held at SE 0 with ENA free, which keeps all of its arcs, so that
# the registers behind it are timed.
if {$mode in {shift capture}} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    figure "GATES" "clock_gates_held_at_se_0 [llength $gates]"
}

# Every register must see its active clock edge.
set unclocked 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ SDF* || ref_name =~ DLL* || ref_name =~ DHL*" *] {
    set master [get_property $cell ref_name]
    set edge [expr {[regexp {^(S?DFFL|SDFL|DHL)} $master] ? "fall" : "rise"}]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pin] || [get_property $clock_pin arrival_max_$edge] < -1e29} {
        incr unclocked
    }
}
figure "CLOCKED" "registers_without_their_clock_edge $unclocked"
if {$unclocked} {
    fail "$unclocked registers see no $mode clock edge"
}

# ============================================================================
# Setup and hold over the whole design
# ============================================================================

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file rootname $::env(FLAT_REPORT)]_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > [file rootname $::env(FLAT_REPORT)]_hold.txt

foreach {check min_max} {setup -max hold -min} {
    set worst [sta::worst_slack $min_max]
    set total [sta::total_negative_slack $min_max]
    set worst_text [format %.1f $worst]
    if {$worst > 1e29} {
        fail "$check: no constrained path"
        continue
    }
    set violators [llength [find_timing_paths -path_delay [string range $min_max 1 end] \
        -slack_max -0.001 -group_path_count 100000 -endpoint_path_count 1]]
    figure "TIMING $check" "wns_ps $worst_text" "tns_ps [format %.1f $total]" "violating_endpoints $violators"
    if {$worst < 0.0} {
        fail "$check: WNS $worst_text ps, TNS [format %.1f $total] ps over $violators endpoints"
    }
}

# ============================================================================
# Clock arrival at registers
# ============================================================================

# A pin of the top's own ports has no instance in its name.
proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

# Registers behind a set of pins: their clock pins, found from the first
# timing endpoints downstream (inputs) or the startpoints upstream (outputs).
proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        if {![get_property $cell is_hierarchical] && ![get_property $cell is_memory]} {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin is_register_clock]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

proc capture_registers {pins} {
    set ends [get_fanout -from $pins -flat -endpoints_only -trace_arcs enabled]
    set cells {}
    foreach pin $ends {
        if {![is_port $pin]} {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    return [clock_pins_of [lsort -unique $cells]]
}

proc launch_registers {pins} {
    set starts [get_fanin -to $pins -flat -startpoints_only -trace_arcs enabled]
    set cells {}
    foreach pin $starts {
        if {![is_port $pin]} {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    return [clock_pins_of [lsort -unique $cells]]
}

# Latest rising arrival of the clock at each pin, in ps, with its spread.
proc arrival_figures {label clock_pins} {
    if {![llength $clock_pins]} {
        fail "clock arrival $label: no register found"
        return {}
    }
    set arrivals {}
    set unclocked 0
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e29} {
            incr unclocked
        } else {
            lappend arrivals $arrival
        }
    }
    if {$unclocked} {
        fail "clock arrival $label: $unclocked registers without a rising clock edge"
    }
    if {![llength $arrivals]} {
        return {}
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    figure "LATENCY $label" "registers [llength $arrivals]" [format "min_ps %.1f" $low] \
        [format "mean_ps %.1f" $mean] [format "max_ps %.1f" $high] [format "spread_ps %.1f" [expr {$high - $low}]]
    return [list $low $mean $high]
}

proc slice_pins {inst direction patterns} {
    set pins {}
    foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
        set port [lindex [split [get_full_name $pin] /] end]
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

# Port registers of the top
set top_inputs  [get_ports {in_valid in_data* in_cfg in_last}]
set top_outputs [get_ports {in_ready ifft_*}]
arrival_figures "top inputs" [capture_registers $top_inputs]
arrival_figures "top outputs" [launch_registers $top_outputs]

# Port registers of each slice copy
set slice_inputs  {ing_* hin_* clk_en bist_start}
set slice_outputs {ing_credit* bist_done bist_fail* busy hout_* res_*}
dict for {position inst} $slices {
    arrival_figures "slice $position inputs" [capture_registers [slice_pins $inst input $slice_inputs]]
    arrival_figures "slice $position outputs" [launch_registers [slice_pins $inst output $slice_outputs]]
}

# ============================================================================
# Slice-to-slice handoff
# ============================================================================

# hout_* of slice s feeds hin_* of slice s+1 through the channel alone, so
# every path between their port registers is a handoff path.
foreach position {0 1 2} {
    set west [dict get $slices $position]
    set east [dict get $slices [expr {$position + 1}]]
    set label "handoff $position>[expr {$position + 1}]"
    set outputs [slice_pins $west output hout_*]
    set inputs  [slice_pins $east input hin_*]
    if {[llength $outputs] != 35 || [llength $inputs] != 35} {
        fail "$label: [llength $outputs] hout and [llength $inputs] hin pins, expected 35 each"
        continue
    }
    set launch  [launch_registers $outputs]
    set capture [capture_registers $inputs]
    set launch_figures  [arrival_figures "$label launch" $launch]
    set capture_figures [arrival_figures "$label capture" $capture]
    if {[llength $launch_figures] && [llength $capture_figures]} {
        figure "SKEW $label" [format "capture_minus_launch_mean_ps %.1f" \
            [expr {[lindex $capture_figures 1] - [lindex $launch_figures 1]}]] \
            [format "capture_min_minus_launch_max_ps %.1f" \
            [expr {[lindex $capture_figures 0] - [lindex $launch_figures 2]}]]
    }
    set launch_cells  [get_cells -of_objects $launch]
    set capture_cells [get_cells -of_objects $capture]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $launch_cells -to $capture_cells -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            fail "$label $check: no timed path"
            continue
        }
        set worst [get_property [lindex $paths 0] slack]
        figure "HANDOFF $label $check" "paths [llength $paths]" [format "worst_slack_ps %.1f" $worst] \
            "from [get_full_name [get_property [lindex $paths 0] startpoint]]" \
            "to [get_full_name [get_property [lindex $paths 0] endpoint]]"
        report_checks -from $launch_cells -to $capture_cells -path_delay $delay -format full_clock_expanded \
            >> [file rootname $::env(FLAT_REPORT)]_handoff.txt
        if {$worst < 0.0} {
            fail "$label $check: slack [format %.1f $worst] ps"
        }
    }
}

# ============================================================================
# Scan chain crossings into the slices
# ============================================================================

# Chain 6s+j enters slice s through a lockup latch on the top's clock. In
# shift mode the path runs from the top segment's last flop into the latch
# and from the latch into the slice segment's first flop. The other modes
# hold scan_en low, so only the path into the latch stays timed there.
set latches [get_cells -filter "ref_name =~ DLL*" *]
if {[llength $latches] != 24} {
    fail "scan: [llength $latches] lockup latches at the top, expected 24"
}
foreach latch $latches {
    set name [get_full_name $latch]
    if {![regexp {g_chain\[([0-9]+)\]} $name -> chain]} {
        set chain $name
    }
    set label "chain $chain"
    set data   [get_pins -of_objects $latch -filter "direction == input && is_register_clock == 0"]
    set output [get_pins -of_objects $latch -filter "direction == output"]
    foreach {check delay} {setup max hold min} {
        set into [find_timing_paths -to $data -path_delay $delay]
        if {![llength $into]} {
            fail "$label: no timed path into the lockup latch ($check)"
            continue
        }
        set start [get_full_name [get_property [lindex $into 0] startpoint]]
        set into_slack [get_property [lindex $into 0] slack]
        if {$check eq "setup" && [is_port [get_property [lindex $into 0] startpoint]]} {
            fail "$label: the lockup latch is fed from port $start, not from a top segment flop"
        }
        if {$into_slack < 0.0} {
            fail "$label $check into the latch: slack [format %.1f $into_slack] ps from $start"
        }
        if {$mode ne "shift"} {
            figure "CROSSING $label $check" "from $start" [format "into_latch_slack_ps %.1f" $into_slack]
            continue
        }
        set out [find_timing_paths -through $output -path_delay $delay]
        if {![llength $out]} {
            fail "$label: no timed path from the lockup latch into a slice ($check)"
            continue
        }
        set end [get_full_name [get_property [lindex $out 0] endpoint]]
        set out_slack [get_property [lindex $out 0] slack]
        if {![string match "g_slice*u_slice/*" $end]} {
            fail "$label: the lockup latch reaches $end, not a slice flop"
        }
        figure "CROSSING $label $check" "from $start" [format "into_latch_slack_ps %.1f" $into_slack] \
            "to $end" [format "out_of_latch_slack_ps %.1f" $out_slack]
        if {$out_slack < 0.0} {
            fail "$label $check out of the latch: slack [format %.1f $out_slack] ps to $end"
        }
        report_checks -through $output -path_delay $delay -format full_clock_expanded \
            >> [file rootname $::env(FLAT_REPORT)]_crossing.txt
    }
}

finish
