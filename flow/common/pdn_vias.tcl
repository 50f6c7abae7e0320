# ============================================================================
# pdn_vias.tcl : SRAM supply rails drawn in the slice's own layout
# ============================================================================

# The kit's SRAM abstracts draw their M4 supply rails 96 nm tall, and the
# grid's V4 arrays onto them take the rail's height for their M4 plate. The
# deck allows no short M4 shape whose vertical width is an even multiple of
# 24 nm (M4.W.3). Inside the rail the plate is legal, but the slice's SRAM
# cells are empty in its GDS, so the top's deck saw each plate alone (2,398
# markers in the second pass). Each M4 supply rail of every SRAM is
# therefore drawn again as a special wire of its net, exactly over the
# LEF's rail, and the plates stay as generated.
#
# Taller plates failed both ways. Widened definitions (third and fourth
# passes) and M4 patches over the plates (fourth pass) stepped out of the
# 96 nm rails, which the slice's deck draws from the LEF pins (M4.AUX.3,
# "M4 may not bend": 22 markers at the slice, and at the top, whose grid
# generates a via definition of the same name, 108 and 214); a widened copy
# under a name of its own read the same 22 at the slice (fifth pass). The
# top's own SRAMs are black boxes to its deck as well, and it runs nothing
# here (THP_PDN_VIAS = 0).
if {!$::env(THP_PDN_VIAS)} {
    utl::info FLW 972 "pdn_vias: not run at this level (THP_PDN_VIAS = 0)"
    exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# A box of a master in the die's coordinates
proc thp_place_box {inst box} {
    set bbox   [$inst getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0      { }
        MX      { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY      { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180    {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        default { utl::error FLW 975 "pdn_vias: [$inst getName] is placed [$inst getOrient]" }
    }
    return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
        [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
}

set block [ord::get_db_block]

# A drawn rail stops short of the LEF rail's ends, because the macros'
# signal pins on M4 sit 24 nm beyond a rail's pin end on the same track,
# which the top's deck judges against the drawn rail (M4.S.2, 40 nm: 30
# markers at slice 3's coefficient SRAM with full-length rails in the fifth
# pass). A fixed inset of 100 nm at both ends cut through the M4 plate of a
# one-row via of the grid at the pin end (104 x 24 nm, 24 nm inside the
# LEF rail's end), and rail and plate then formed a bend (M4.AUX.3: 20
# markers at the top in the fifth pass). So each end starts 100 nm inside
# the LEF rail and then moves out over every M4 shape of the rail's own net
# that it would cut, to that shape's outer edge: the drawn rail then adds
# no M4 beyond what the grid's plates already draw there, and no plate
# steps out of it.
set inset [expr {int(round(0.1 * [$block getDefUnits]))}]

# M4 boxes of a supply net's special wiring, via plates included, as
# {x1 y1 x2 y2} lists.
proc thp_m4_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] vx vy
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M4"} {
                        lappend boxes [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M4"} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

# Ends of a rail from x1 to x2 (y1 to y2), moved out over the boxes that
# they cut. Returns the new ends and how many moves were made.
proc thp_rail_ends {x1 y1 x2 y2 inset boxes} {
    set west [expr {$x1 + $inset}]
    set east [expr {$x2 - $inset}]
    set moves 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$by2 <= $y1 || $by1 >= $y2} continue
            if {$bx1 < $west && $bx2 > $west} {
                set west $bx1
                set changed 1
                incr moves
            }
            if {$bx1 < $east && $bx2 > $east} {
                set east $bx2
                set changed 1
                incr moves
            }
        }
    }
    return [list $west $east $moves]
}

set drawn 0
set macros 0
set moved 0
array unset boxes_of
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    incr macros
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 973 "pdn_vias: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set swires [$net getSWires]
        if {![llength $swires]} {
            utl::error FLW 974 "pdn_vias: supply net [$net getName] has no special wiring"
        }
        if {![info exists boxes_of([$net getName])]} {
            set boxes_of([$net getName]) [thp_m4_boxes $net]
        }
        set swire [lindex $swires 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
                lassign [thp_place_box $inst $box] x1 y1 x2 y2
                if {$x2 - $x1 <= $y2 - $y1} {
                    utl::error FLW 976 "pdn_vias: an M4 rail of [$inst getName] is not horizontal"
                }
                lassign [thp_rail_ends $x1 $y1 $x2 $y2 $inset $boxes_of([$net getName])] west east moves
                if {$west < $x1 || $east > $x2} {
                    utl::warn FLW 977 "pdn_vias: a plate of [$net getName] stands out of [$inst getName]'s rail at y [expr {$y1 / double([$block getDefUnits])}];\
                        the drawn rail ends with it"
                }
                odb::dbSBox_create $swire $layer $west $y1 $east $y2 STRIPE
                incr moved $moves
                incr drawn
            }
        }
    }
}
utl::info FLW 978 "pdn_vias: $moved rail ends moved out over a plate that they would cut"
utl::info FLW 971 "pdn_vias: $drawn M4 supply rails drawn over $macros SRAMs"

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb
