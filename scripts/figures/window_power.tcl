# ============================================================================
# window_power.tcl : standard-cell power of the lane in one window
# ============================================================================

# sta takes no script arguments, so the inputs come as POWER_* environment
# variables. POWER_SAIF holds the activity of one window of the workload.
set failures {}
set lines {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc figure {name value} {
    global lines
    lappend lines "FIGURE $name $value"
    puts "FIGURE $name $value"
}

proc finish {} {
    global failures lines
    set out [open $::env(POWER_OUT) w]
    foreach line $lines {
        puts $out $line
    }
    foreach message $failures {
        puts $out "FAIL $message"
    }
    close $out
    exit [expr {[llength $failures] ? 1 : 0}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {POWER_TOP_NETLIST POWER_SLICE_NETLIST POWER_TOP_SPEF POWER_SLICE_SPEF
              POWER_SAIF POWER_WINDOW POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
file mkdir [file dirname $::env(POWER_OUT)]
set corner TT
if {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) ne ""} {
    set corner $::env(POWER_CORNER)
}
set root [file normalize [file join [file dirname [info script]] ../..]]
set sdc  $root/constraints/thp_top.sdc
foreach name {POWER_TOP_NETLIST POWER_SLICE_NETLIST POWER_TOP_SPEF POWER_SLICE_SPEF POWER_SAIF} {
    if {![file readable $::env($name)]} {
        fail "missing input $::env($name) ($name)"
    }
}
if {[llength $failures]} {
    finish
}

# ============================================================================
# Design
# ============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(FLOW_HOME)]} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set libraries {}
# The releases are those that the platform names.
foreach flavour {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release]
    }
}
if {[llength $libraries] != 15} {
    fail "found [llength $libraries] kit libraries of corner $corner, expected 15"
    finish
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {[catch {link_design thp_top} message]} {
    fail "link: $message"
    finish
}
read_spef $::env(POWER_TOP_SPEF)
set slices [get_cells -filter "ref_name == thp_slice" *]
if {[llength $slices] != 4} {
    fail "[llength $slices] slice instances, expected 4"
    finish
}
foreach inst $slices {
    read_spef -path [get_full_name $inst] $::env(POWER_SLICE_SPEF)
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Power of each window
# ============================================================================

# Standard-cell power is the design's total less the macro and pad groups.
# The SAIF's scope is the design under test, inside the testbench, inside
# the window's own top.
proc group_power {path group} {
    set text [read [set channel [open $path]]]
    close $channel
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        fail "no $group line in $path"
        return 0.0
    }
    return [expr {$total * 1000.0}]
}

set window $::env(POWER_WINDOW)
set base   [file rootname $::env(POWER_OUT)]
read_saif -scope activity_window/bench/dut $::env(POWER_SAIF)
report_activity_annotation > $base.annotation
report_power -digits 6 > $base.power

# The window's own activity must cover 95% of the pins, or the figure rests
# on the tool's default activity.
set text [read [set channel [open $base.annotation]]]
close $channel
set counted 0
set annotated 0
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $text] {
    incr counted $count
    if {$source eq "saif"} {
        set annotated $count
    }
}
if {$counted == 0} {
    fail "the activity annotation report of $::env(POWER_SAIF) cannot be read"
} else {
    set coverage [expr {100.0 * $annotated / $counted}]
    figure ${window}_annotated_pins_pct [format %.2f $coverage]
    if {$coverage < 95.0} {
        fail "$window window: the SAIF annotates [format %.1f $coverage]% of the pins, less than 95%"
    }
}

set total [group_power $base.power Total]
set macro [group_power $base.power Macro]
set pad   [group_power $base.power Pad]
figure ${window}_total_power_mw [format %.4f $total]
figure ${window}_macro_power_mw [format %.4f $macro]
figure ${window}_cell_power_mw [format %.4f [expr {$total - $macro - $pad}]]
foreach group {Sequential Combinational Clock} {
    figure ${window}_[string tolower $group]_power_mw [format %.4f [group_power $base.power $group]]
}

finish
