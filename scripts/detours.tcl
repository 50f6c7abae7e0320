# ============================================================================
# detours.tcl : signal nets whose global route runs far beyond their pins
# ============================================================================

# Reads a database with route guides (THP_ODB, a global-routed stage) and
# counts the signal nets whose guides, summed along their longer side, run
# more than THP_DETOUR_FACTOR times the pins' half perimeter plus
# THP_DETOUR_SLACK um. It prints the count, the length they add, and the
# THP_DETOUR_LIST longest with the corner of their pins' box. Only nets of
# at most THP_DETOUR_PINS pins (4) count: a wide select net's tree of 70
# pins runs over twice its box with no detour, and its pins' guides add a
# patch on each lower layer. A database without guides stops with FLW-0968.
read_db $::env(THP_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set factor [expr {[info exists ::env(THP_DETOUR_FACTOR)] ? $::env(THP_DETOUR_FACTOR) : 2.0}]
set slack  [expr {[info exists ::env(THP_DETOUR_SLACK)] ? $::env(THP_DETOUR_SLACK) : 60.0}]
set shown  [expr {[info exists ::env(THP_DETOUR_LIST)] ? $::env(THP_DETOUR_LIST) : 20}]
set pins   [expr {[info exists ::env(THP_DETOUR_PINS)] ? $::env(THP_DETOUR_PINS) : 4}]

set routed 0
set counted 0
set rows {}
set added 0.0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    incr routed
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $pins} continue
    incr counted
    set box [$net getTermBBox]
    set hpwl [expr {double(([$box xMax] - [$box xMin]) + ([$box yMax] - [$box yMin])) / $dbu}]
    set length 0.0
    foreach guide $guides {
        set g [$guide getBox]
        set w [expr {double([$g xMax] - [$g xMin]) / $dbu}]
        set h [expr {double([$g yMax] - [$g yMin]) / $dbu}]
        set length [expr {$length + max($w, $h)}]
    }
    if {$length > $factor * $hpwl + $slack} {
        set added [expr {$added + $length - $hpwl}]
        lappend rows [list [$net getName] $hpwl $length \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
if {$routed == 0} {
    puts "\[ERROR FLW-0968\] detours: $::env(THP_ODB) holds no route guides"
    exit 1
}
puts [format "detours: %d of %d routed signal nets of at most %d pins (%d routed nets in all) run over %.1f times their span plus %.0f um, adding %.0f um" \
    [llength $rows] $counted $pins $routed $factor $slack $added]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr {$shown - 1}]] {
    lassign $row name hpwl length x y
    puts [format "  %-44s span %6.1f um  guides %7.1f um  pins from (%.1f, %.1f)" $name $hpwl $length $x $y]
}
