# ============================================================================
# layout_figures.tcl : utilization, die area and SLVT share
# ============================================================================

# openroad takes no script arguments, so the inputs come as FIGURES_*
# environment variables.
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
    set out [open $::env(FIGURES_OUT) w]
    foreach line $lines {
        puts $out $line
    }
    foreach message $failures {
        puts $out "FAIL $message"
    }
    close $out
    exit [expr {[llength $failures] ? 1 : 0}]
}

foreach name {FIGURES_SLICE_ODB FIGURES_TOP_ODB FIGURES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
file mkdir [file dirname $::env(FIGURES_OUT)]

# ============================================================================
# Cell census of one database
# ============================================================================

# Cells are sorted into logic, physical-only (fill, decap, tap) and blocks
# (SRAM macros and hardened slices). Logic is every other placed instance,
# tie cells and clock buffers included. SLVT is the kit's _SL flavour.
proc census {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "cannot read $path: $message"
        return {}
    }
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        fail "$path holds no design"
        return {}
    }
    set block [$chip getBlock]
    set dbu   [expr {double([$block getDefUnits])}]
    set counts [dict create logic 0 logic_slvt 0 logic_area 0.0 \
                            physical 0 physical_slvt 0 physical_area 0.0 \
                            blocks 0 block_area 0.0 unplaced 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set type   [$master getType]
        if {[$master isBlock]} {
            set kind block
        } elseif {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                  [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            set kind physical
        } else {
            set kind logic
        }
        if {![$inst isPlaced]} {
            dict incr counts unplaced
        }
        switch $kind {
            block {
                dict incr counts blocks
                dict set counts block_area [expr {[dict get $counts block_area] + $area}]
            }
            physical {
                dict incr counts physical
                dict set counts physical_area [expr {[dict get $counts physical_area] + $area}]
                if {[string match *_SL $name]} {
                    dict incr counts physical_slvt
                }
            }
            logic {
                dict incr counts logic
                dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
                if {[string match *_SL $name]} {
                    dict incr counts logic_slvt
                }
            }
        }
    }
    set core [$block getCoreArea]
    set die  [$block getDieArea]
    dict set counts core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    dict set counts die_width [expr {[$die dx] / $dbu}]
    dict set counts die_height [expr {[$die dy] / $dbu}]
    if {[dict get $counts logic] == 0} {
        fail "$path holds no logic cell"
    }
    if {[dict get $counts unplaced]} {
        fail "$path has [dict get $counts unplaced] unplaced instances"
    }
    return $counts
}

set slice [census $::env(FIGURES_SLICE_ODB)]
set top   [census $::env(FIGURES_TOP_ODB)]
if {![llength $slice] || ![llength $top]} {
    finish
}

# ============================================================================
# Slice utilization
# ============================================================================

# Logic cells over the core, and with the macros as well. Fill, decap and
# taps are left out of both.
set core [dict get $slice core_area]
figure slice_core_area_um2 [format %.1f $core]
figure slice_cell_area_um2 [format %.1f [dict get $slice logic_area]]
figure slice_macro_area_um2 [format %.1f [dict get $slice block_area]]
figure slice_utilization_pct [format %.2f [expr {100.0 * [dict get $slice logic_area] / $core}]]
figure slice_utilization_with_macros_pct \
    [format %.2f [expr {100.0 * ([dict get $slice logic_area] + [dict get $slice block_area]) / $core}]]

# ============================================================================
# Top die
# ============================================================================

set width  [dict get $top die_width]
set height [dict get $top die_height]
figure top_die_width_um [format %.3f $width]
figure top_die_height_um [format %.3f $height]
figure top_die_area_um2 [format %.1f [expr {$width * $height}]]
figure top_die_aspect [format %.4f [expr {$width / $height}]]
if {[dict get $top blocks] != 13} {
    fail "top holds [dict get $top blocks] blocks, expected 4 slices and 9 SRAM macros"
}

# ============================================================================
# SLVT share
# ============================================================================

# All placed logic cells of the lane: the top's own and four slice copies.
set cells [expr {[dict get $top logic] + 4 * [dict get $slice logic]}]
set slvt  [expr {[dict get $top logic_slvt] + 4 * [dict get $slice logic_slvt]}]
figure top_cells [dict get $top logic]
figure top_slvt_cells [dict get $top logic_slvt]
figure slice_cells [dict get $slice logic]
figure slice_slvt_cells [dict get $slice logic_slvt]
figure lane_cells $cells
figure lane_slvt_cells $slvt
figure lane_slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]

# For reference, the share with fill, decap and taps counted as cells
set all_cells [expr {$cells + [dict get $top physical] + 4 * [dict get $slice physical]}]
set all_slvt  [expr {$slvt + [dict get $top physical_slvt] + 4 * [dict get $slice physical_slvt]}]
figure lane_physical_cells [expr {$all_cells - $cells}]
figure lane_slvt_with_physical_pct [format %.2f [expr {100.0 * $all_slvt / $all_cells}]]

finish
