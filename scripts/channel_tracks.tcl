# ============================================================================
# channel_tracks.tcl : track use in the top's channels after global route
# ============================================================================

# Counts the nets whose global-route guides cross a cut through each channel,
# layer by layer, against the tracks that the channel offers on that layer.
# Runs in the top's flow environment on THP_STAGE (5_1_grt by default).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set stage [expr {[info exists ::env(THP_STAGE)] ? $::env(THP_STAGE) : "5_1_grt"}]
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
    utl::error FLW 960 "channel_tracks: no database $database"
}
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ============================================================================
# Channels
# ============================================================================

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thp_slice"} {
        lappend slices [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $slices] != 4} {
    utl::error FLW 961 "channel_tracks: expected four slices, found [llength $slices]"
}
set slices [lsort -integer -index 0 $slices]
set first_box [[lindex $slices 0 1] getBBox]
set last_box  [[lindex $slices 3 1] getBBox]

# Each cut: name, direction of the wires it counts, the line and the span.
# South and north channels are cut across at the middle of each slice,
# the channels between slices across at the middle of their height.
set cuts {}
foreach entry $slices position {0 1 2 3} {
    set box [[lindex $entry 1] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend cuts [list south_$position HORIZONTAL $x [$core yMin] [$box yMin]]
    lappend cuts [list north_$position HORIZONTAL $x [$box yMax] [$core yMax]]
}
for {set position 0} {$position < 3} {incr position} {
    set west [[lindex $slices $position 1] getBBox]
    set east [[lindex $slices [expr {$position + 1}] 1] getBBox]
    set y [expr {([$west yMin] + [$west yMax]) / 2}]
    lappend cuts [list between_$position VERTICAL $y [$west xMax] [$east xMin]]
}

# ============================================================================
# Guides across each cut
# ============================================================================

set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    lappend routing_layers $layer
}

set guide_count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guide_count
        set box   [$guide getBox]
        set layer [[$guide getLayer] getName]
        foreach cut $cuts {
            lassign $cut name direction line low high
            if {$direction eq "HORIZONTAL"} {
                set crosses [expr {[$box xMin] <= $line && [$box xMax] >= $line \
                    && [$box yMax] > $low && [$box yMin] < $high}]
            } else {
                set crosses [expr {[$box yMin] <= $line && [$box yMax] >= $line \
                    && [$box xMax] > $low && [$box xMin] < $high}]
            }
            if {$crosses} {
                dict set crossing $name $layer [$net getName] 1
            }
        }
    }
}
if {$guide_count == 0} {
    utl::error FLW 962 "channel_tracks: $stage holds no global-route guides"
}

# ============================================================================
# Report
# ============================================================================

set failures 0
puts [format "%-10s %-5s %8s %8s %7s" cut layer nets tracks use]
foreach cut $cuts {
    lassign $cut name direction line low high
    set total_nets 0
    set total_tracks 0
    foreach layer $routing_layers {
        if {[$layer getDirection] ne $direction} continue
        set layer_name [$layer getName]
        set tracks [expr {int(($high - $low) / [$layer getPitch])}]
        set nets 0
        if {[dict exists $crossing $name $layer_name]} {
            set nets [dict size [dict get $crossing $name $layer_name]]
        }
        incr total_nets $nets
        incr total_tracks $tracks
        set use [expr {100.0 * $nets / max($tracks, 1)}]
        puts [format "%-10s %-5s %8d %8d %6.1f%%" $name $layer_name $nets $tracks $use]
        if {$nets > $tracks} {
            puts "FAIL $name $layer_name: $nets nets on $tracks tracks"
            incr failures
        }
    }
    puts [format "%-10s %-5s %8d %8d %6.1f%%" $name all $total_nets $total_tracks \
        [expr {100.0 * $total_nets / max($total_tracks, 1)}]]
}
if {$failures} {
    utl::error FLW 963 "channel_tracks: $failures layers over capacity"
}
utl::info FLW 964 "channel_tracks: every channel within its tracks"
