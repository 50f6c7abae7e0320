# ============================================================================
# long_nets.tcl : signal nets that span a large part of the die
# ============================================================================

# Prints each net whose pins span more than THP_MIN_SPAN um (x plus y),
# grouped by name with bit indices and repair suffixes taken off, with the
# driver and the span of the longest net in the group.
read_db $::env(THP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(THP_MIN_SPAN)] ? $::env(THP_MIN_SPAN) : 200.0}]

array set count {}
array set span {}
array set driver {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set source ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set source "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {[llength $xs] < 2} continue
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length < $limit} continue
    regsub -all {\\?\[[0-9]+\\?\]} [$net getName] {} group
    regsub {(_[0-9]+)+$} $group {} group
    if {![info exists count($group)]} {
        set count($group) 0
        set span($group) 0.0
    }
    incr count($group)
    if {$length > $span($group)} {
        set span($group) $length
        set driver($group) $source
    }
}

puts [format "%-60s %6s %9s  %s" "net group" "nets" "span um" "driver of the longest"]
foreach group [lsort -command {apply {{a b} {expr {$::span($b) > $::span($a) ? 1 : -1}}}} [array names count]] {
    puts [format "%-60s %6d %9.1f  %s" $group $count($group) $span($group) $driver($group)]
}
