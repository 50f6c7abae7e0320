# ============================================================================
# scan_stitch.tcl : scan chain stitching by placement
# ============================================================================

# ============================================================================
# Netlist helpers
# ============================================================================

proc thp_scan_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc thp_scan_is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

proc thp_scan_is_register {inst} {
    return [regexp {^(DFF|SDF|DLL|DHL|ASYNC|ICG)} [[$inst getMaster] getName]]
}

proc thp_scan_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && $direction eq "out"} {return $iterm}
        if {[$iterm isInputSignal] && $direction eq "in"} {return $iterm}
    }
    return NULL
}

# Loads of a net beyond any buffers, as instance pins and ports
proc thp_scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[thp_scan_is_buffer $inst]} {
            lappend loads {*}[thp_scan_loads [[thp_scan_pin $inst out] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {lappend loads $bterm}
    }
    return $loads
}

# Driving pin of a net ahead of any buffers and inverters, or NULL
proc thp_scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {return $bterm}
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {return NULL}
        set inst [$driver getInst]
        if {![thp_scan_is_buffer $inst] && ![thp_scan_is_inverter $inst]} {
            return $driver
        }
        set net [[thp_scan_pin [$driver getInst] in] getNet]
    }
    return NULL
}

proc thp_scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ports of one bus, by bit
proc thp_scan_bus {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
            lappend bits [list $bit $bterm]
        }
    }
    set ports {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
    return $ports
}

# ============================================================================
# Ordering helpers
# ============================================================================

# A unit is {x y members}: one flop, or a synchronizer's stages in order,
# placed at its first stage.
proc thp_scan_members {units} {
    set members {}
    foreach unit $units {
        lappend members {*}[lindex $unit 2]
    }
    return $members
}

proc thp_scan_count {units} {
    return [llength [thp_scan_members $units]]
}

# Serpentine through bins of equal height, from the top or the bottom. The
# bin height balances travel along a bin against travel across it.
proc thp_scan_serpentine {units from_top} {
    if {![llength $units]} {return {}}
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 0]
        lappend ys [lindex $unit 1]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set bin [expr {max(1.0, sqrt(3.0 * max(1, $y1 - $y0) * max(1, $x1 - $x0) / [llength $units]))}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {int(($from_top ? $y1 - $y : $y - $y0) / $bin)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [lindex $unit 2] $unit]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach entry $keyed {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Manhattan length from an entry point through the units to an exit point
proc thp_scan_length {entry units exit} {
    set length 0
    lassign $entry px py
    foreach unit $units {
        lassign $unit x y
        set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        lassign [list $x $y] px py
    }
    lassign $exit x y
    return [expr {$length + abs($x - $px) + abs($y - $py)}]
}

# Units sorted west to east, split into two halves of equal flop count, or
# at the widest gap in x where that exceeds gap_limit
proc thp_scan_halves {units {gap_limit 0}} {
    set units [lsort -integer -index 1 [lsort -index 2 $units]]
    set units [lsort -integer -index 0 $units]
    if {$gap_limit > 0 && [llength $units] > 1} {
        set widest 0
        set cut 0
        for {set i 1} {$i < [llength $units]} {incr i} {
            set gap [expr {[lindex $units $i 0] - [lindex $units [expr {$i - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        if {$widest > $gap_limit} {
            return [list [lrange $units 0 [expr {$cut - 1}]] [lrange $units $cut end]]
        }
    }
    set total [thp_scan_count $units]
    set west {}
    set east {}
    set taken 0
    foreach unit $units {
        if {$taken < $total / 2} {
            lappend west $unit
            incr taken [llength [lindex $unit 2]]
        } else {
            lappend east $unit
        }
    }
    return [list $west $east]
}

# ============================================================================
# Ports and level
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set scan_enable_port [$block findBTerm scan_en]
set chain_inputs     [thp_scan_bus $block scan_in]
set chain_outputs    [thp_scan_bus $block scan_out]
if {$scan_enable_port eq "NULL" || ![llength $chain_inputs] || ![llength $chain_outputs]} {
    utl::error FLW 960 "scan_stitch: [$block getName] lacks scan_en, scan_in or scan_out ports"
}
set segment_count [llength $chain_inputs]

# A level whose hard macros take scan inputs is a top: its chains pass
# through a lockup latch into those macros, which end them.
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
        lappend partitions [$inst getName]
    }
}
set level [expr {[llength $partitions] ? "top" : "partition"}]
if {$level eq "partition" && [llength $chain_outputs] != $segment_count} {
    utl::error FLW 961 "scan_stitch: [llength $chain_inputs] scan inputs but [llength $chain_outputs] scan outputs"
}

# ============================================================================
# Scan flops and synchronizers
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
    }
}
set scan_flops [lsort $scan_flops]
if {![llength $scan_flops]} {
    utl::error FLW 962 "scan_stitch: [$block getName] has no scan flop"
}
if {[llength $scan_flops] < $segment_count} {
    utl::error FLW 963 "scan_stitch: [llength $scan_flops] scan flops for $segment_count segments"
}

# A synchronizer's first stage is followed in the chain by its own second
# stage, which its output reaches through at most two gates, so that in
# functional mode the first stage feeds the second alone.
array unset second_stage
foreach name $scan_flops {
    if {![string match *first_stage* $name]} continue
    set inst      [$block findInst $name]
    set frontier  [list [[$inst findITerm QN] getNet]]
    set reached   {}
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
                set load [$iterm getInst]
                if {[thp_scan_is_register $load]} {
                    if {[$load getName] ne $name} {lappend reached [$load getName]}
                } else {
                    lappend next [[thp_scan_pin $load out] getNet]
                }
            }
        }
        set frontier $next
    }
    set reached [lsort -unique $reached]
    if {[llength $reached] != 1 || [lindex $reached 0] ni $scan_flops} {
        utl::error FLW 964 "scan_stitch: synchronizer stage $name reaches [llength $reached] registers, not one scan flop"
    }
    set second_stage($name) [lindex $reached 0]
    utl::info FLW 965 "scan_stitch: synchronizer $name, then $second_stage($name)"
}
set synchronizer_stages {}
foreach first [array names second_stage] {
    lappend synchronizer_stages $first $second_stage($first)
}

set units {}
foreach name $scan_flops {
    if {$name in [array names second_stage] || $name ni $synchronizer_stages} {
        set members [expr {[info exists second_stage($name)] ? [list $name $second_stage($name)] : [list $name]}]
        lassign [thp_scan_center [$block findInst $name]] x y
        lappend units [list $x $y $members]
    }
}

# ============================================================================
# Segment ends
# ============================================================================

# Each segment has a source net, an entry point, an exit point and the pin
# that its last flop drives. At the top the exit is the lockup latch, and
# segments are ranked by the partition pin that the latch feeds.
set segments {}
for {set k 0} {$k < $segment_count} {incr k} {
    set input_port [lindex $chain_inputs $k]
    set input_net  [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block [$input_port getName]]
        $input_port connect $input_net
    }
    set entry [thp_scan_center $input_port]

    if {$level eq "partition"} {
        set output_port [lindex $chain_outputs $k]
        set exit   [thp_scan_center $output_port]
        set rank   [list [lindex $exit 0] $k]
        set sink   [$output_port getName]
        lappend segments [list $rank $k $input_net $entry $exit $sink]
        continue
    }

    set loads [thp_scan_loads $input_net]
    set latch NULL
    if {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]]} {
        set latch [[lindex $loads 0] getInst]
    }
    if {$latch eq "NULL" || ![string match DLL* [[$latch getMaster] getName]]} {
        utl::error FLW 966 "scan_stitch: [$input_port getName] reaches no lockup latch"
    }
    set entered {}
    foreach load [thp_scan_loads [[$latch findITerm Q] getNet]] {
        if {[string match *dbITerm* $load] && [[$load getInst] getName] in $partitions} {
            lappend entered $load
        }
    }
    if {[llength $entered] != 1} {
        utl::error FLW 967 "scan_stitch: lockup latch [$latch getName] feeds [llength $entered] partition scan inputs"
    }
    set entered [lindex $entered 0]
    set rank    [list [lindex [thp_scan_center [$entered getInst]] 0] [[$entered getMTerm] getName]]

    # The segment takes over the port's net from the latch, and ends at the
    # partition pin that the latch feeds.
    set input_net [[$latch findITerm D] getNet]
    set exit      [thp_scan_center $entered]
    lappend segments [list $rank $k $input_net $entry $exit [$latch getName]]
}
set segments [lsort -dictionary -index 0 $segments]

# ============================================================================
# Segments by placement
# ============================================================================

# Flops are dealt to segments west to east in equal counts. A synchronizer
# that would overflow a segment waits for the next one.
set total [llength $scan_flops]
set units [lsort -integer -index 1 [lsort -index 2 $units]]
set units [lsort -integer -index 0 $units]

# At the top, flops are taken branch by branch, the branches west to east,
# so that a shift path crosses from one branch's tree to another's only
# where a segment holds the end of one branch and the start of the next.
if {$level eq "top"} {
    array unset branch_of
    array unset branch_x
    foreach unit $units {
        set inst [$block findInst [lindex $unit 2 0]]
        set net  [[$inst findITerm CLK] getNet]
        set root always_on
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set root [$driver getName]
                set net  [[$driver findITerm CLK] getNet]
            } elseif {[thp_scan_is_buffer $driver] || [thp_scan_is_inverter $driver]} {
                set net  [[thp_scan_pin $driver in] getNet]
            } else {
                break
            }
        }
        set branch_of([lindex $unit 2 0]) $root
        lappend branch_x($root) [lindex $unit 0]
    }
    set branch_rank {}
    foreach root [array names branch_x] {
        set mean [expr {[tcl::mathop::+ {*}$branch_x($root)] / double([llength $branch_x($root)])}]
        lappend branch_rank [list $root $mean]
        utl::info FLW 977 "scan_stitch: branch $root, [llength $branch_x($root)] units"
    }
    set rank 0
    foreach entry [lsort -real -index 1 $branch_rank] {
        set rank_of([lindex $entry 0]) [incr rank]
    }
    set keyed {}
    foreach unit $units {
        lappend keyed [list $rank_of($branch_of([lindex $unit 2 0])) $unit]
    }
    set units {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend units [lindex $entry 1]
    }
}
set bands {}
set waiting {}
for {set rank 0} {$rank < $segment_count} {incr rank} {
    set size [expr {$total / $segment_count + ($rank < $total % $segment_count ? 1 : 0)}]
    set band {}
    set count 0
    set held {}
    while {$count < $size} {
        if {[llength $waiting] && [llength [lindex $waiting 0 2]] <= $size - $count} {
            set unit [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
        } elseif {[llength $units]} {
            set unit [lindex $units 0]
            set units [lrange $units 1 end]
            if {[llength [lindex $unit 2]] > $size - $count} {
                lappend held $unit
                continue
            }
        } else {
            break
        }
        lappend band $unit
        incr count [llength [lindex $unit 2]]
    }
    lappend waiting {*}$held
    lappend bands $band
}

# Each band is run as a U: down one half and up the other, or the reverse,
# whichever gives the shortest path from the entry to the exit.
#
# At the top a band can hold flops of the west and east regions, with the
# slices between them. Halves of equal count would then each span the die,
# and every row of their serpentine would cross the slices, where the top
# has no horizontal track below M8. Such a band is cut at that gap instead,
# so that its path crosses the slices once.
set gap_limit [expr {$level eq "top" ? 40 * $dbu : 0}]
set chains {}
foreach segment $segments band $bands {
    lassign $segment rank k input_net entry exit sink
    lassign [thp_scan_halves $band $gap_limit] west east
    set best {}
    foreach first {west east} {
        set second [expr {$first eq "west" ? "east" : "west"}]
        foreach from_top {1 0} {
            set path [concat [thp_scan_serpentine [set $first] $from_top] [thp_scan_serpentine [set $second] [expr {!$from_top}]]]
            set length [thp_scan_length $entry $path $exit]
            if {![llength $best] || $length < [lindex $best 0]} {
                set best [list $length $path]
            }
        }
    }
    lassign $best length path
    set members [thp_scan_members $path]

    # No segment ends on a synchronizer stage: the last plain flop moves to
    # the end.
    if {[lindex $members end] in $synchronizer_stages} {
        set plain -1
        for {set i [expr {[llength $path] - 1}]} {$i >= 0 && $plain < 0} {incr i -1} {
            if {[lindex $path $i 2 0] ni $synchronizer_stages} {set plain $i}
        }
        if {$plain < 0} {
            utl::error FLW 976 "scan_stitch: segment $k holds synchronizer stages alone"
        }
        set path [concat [lreplace $path $plain $plain] [list [lindex $path $plain]]]
        set members [thp_scan_members $path]
    }
    lappend chains [list $k $members $input_net $sink [expr {$length / double($dbu)}] $exit]
}

set sizes {}
foreach chain $chains {
    lappend sizes [llength [lindex $chain 1]]
}
set shortest [tcl::mathfunc::min {*}$sizes]
set longest  [tcl::mathfunc::max {*}$sizes]
if {$longest - $shortest > 1 || [tcl::mathop::+ 0 {*}$sizes] != $total} {
    utl::error FLW 968 "scan_stitch: segments hold $shortest to $longest of $total flops"
}

# ============================================================================
# Connections
# ============================================================================

# Master of the other outputs' port buffers
set port_buffer NULL
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [thp_scan_is_buffer [$driver getInst]]} {
        set port_buffer [[$driver getInst] getMaster]
        break
    }
}

foreach chain $chains {
    lassign $chain k members input_net sink length exit
    if {$level eq "top"} {
        [[$block findInst $sink] findITerm D] disconnect
    }
    set net $input_net
    foreach name $members {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Global placement put the latch by the port net that it no longer
    # takes, so it moves beside the partition pin, and legalization finds
    # it a site there.
    if {$level eq "top"} {
        set latch [$block findInst $sink]
        [$latch findITerm D] connect $net
        lassign $exit x y
        set master [$latch getMaster]
        $latch setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        continue
    }

    # The partition's scan output was tied low, directly or through a port
    # buffer. The last flop takes over the tie's load on that path, and the
    # tie goes once nothing else uses it.
    set output_port [$block findBTerm $sink]
    set tie_net [$output_port getNet]
    set path_pin $output_port
    while {1} {
        set driver [$tie_net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 969 "scan_stitch: $sink has no driver"
        }
        set driver_inst [$driver getInst]
        if {![thp_scan_is_buffer $driver_inst]} break
        set path_pin [thp_scan_pin $driver_inst in]
        set tie_net  [$path_pin getNet]
    }
    if {![string match TIE* [[$driver_inst getMaster] getName]]} {
        utl::error FLW 970 "scan_stitch: $sink is driven by [$driver_inst getName], not a tie cell"
    }
    if {$path_pin ne $output_port} {
        $path_pin disconnect
        $path_pin connect $net
        if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $tie_net
        }
        continue
    }

    # A tie on the port itself gives way to a port buffer like those of the
    # other outputs, so that the port keeps a net of its own and its load
    # stays off the flop's functional net.
    odb::dbInst_destroy $driver_inst
    if {$port_buffer eq "NULL"} {
        $output_port connect $net
        odb::dbNet_destroy $tie_net
        continue
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_output_buffer_$k]
    [thp_scan_pin $buffer in]  connect $net
    [thp_scan_pin $buffer out] connect $tie_net
    lassign [thp_scan_center $output_port] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ============================================================================
# Test mode
# ============================================================================

# Every clock gate's test enable must come from outside the chains.
set in_chains {}
foreach chain $chains {
    lappend in_chains {*}[lindex $chain 1]
}
set test_sources {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set source [thp_scan_source [[$inst findITerm SE] getNet]]
    if {$source eq "NULL"} {
        utl::error FLW 971 "scan_stitch: test enable of [$inst getName] has no source"
    }
    set source_name [expr {[string match *dbBTerm* $source] ? [$source getName] : [[$source getInst] getName]}]
    if {$source_name in $in_chains} {
        utl::error FLW 972 "scan_stitch: test enable source $source_name is in a scan chain"
    }
    lappend test_sources $source_name
}
foreach source [lsort -unique $test_sources] {
    utl::info FLW 973 "scan_stitch: test enable from $source, outside the chains"
}

# ============================================================================
# Chain order
# ============================================================================

set order_file $::env(RESULTS_DIR)/scan_chains.txt
set out [open $order_file w]
puts $out "# segment position instance"
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain k members input_net sink length
    set position 0
    foreach name $members {
        puts $out "$k $position $name"
        incr position
    }
    utl::info FLW 974 [format "scan_stitch: segment %2d  %4d flops  %7.1f um  scan_in\[%d\] -> %s" \
        $k [llength $members] $length $k $sink]
}
close $out
utl::info FLW 975 "scan_stitch: $total flops in $segment_count segments of $shortest to $longest, order in $order_file"
