# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree builder's sinks
# ============================================================================

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers that they talk to. Each SRAM clock pin is taken off
# its net here, with the nearest register on the same net as its partner,
# and joins that register's leaf net once the tree is built.
set ::thp_sram_clocks {}

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        lassign [$iterm getAvgXY] found pin_x pin_y
        set partner NULL
        set best_distance -1
        foreach sink [$net getITerms] {
            set sink_master [[$sink getInst] getMaster]
            if {[$sink_master isBlock] || ![$sink_master isSequential]} continue
            lassign [$sink getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set partner $sink
            }
        }
        if {$partner eq "NULL"} {
            utl::error FLW 941 "cts_pre: no register on the clock net of [$inst getName]"
        }
        lappend ::thp_sram_clocks [list $iterm $partner [$net getName]]
        $iterm disconnect
    }
}

utl::info FLW 940 "cts_pre: [llength $::thp_sram_clocks] SRAM clock pins held off the tree"
