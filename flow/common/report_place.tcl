# ============================================================================
# report_place.tcl : placed timing, area and layout picture
# ============================================================================

source $::env(THP_ROOT)/flow/common/load.tcl
thp_load_stage $::env(THP_STAGE)
estimate_parasitics -placement

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/thp_$::env(THP_STAGE).rpt
set out    [open $report w]

# ============================================================================
# Cells and utilization
# ============================================================================

set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set clock_gates 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDefUnits])**2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match SDFH* $name]} {incr scan_flops}
    if {[regexp {^(DFF|SDF)} $name]} {incr flops}
    if {[string match ICG* $name]} {incr clock_gates}
    if {[string match *_SL $name]} {incr slvt}
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDefUnits])**2}]
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double([$block getDefUnits])**2}]
    }
}

puts $out "stage                 $::env(THP_STAGE)"
puts $out "core_area_um2         [format %.1f $core_area]"
puts $out "cells                 $cells"
puts $out "flops                 $flops"
puts $out "scan_flops            $scan_flops"
puts $out "clock_gates           $clock_gates"
puts $out "slvt_pct              [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $out "cell_area_um2         [format %.1f $cell_area]"
puts $out "macro_area_um2        [format %.1f $macro_area]"
puts $out "utilization_pct       [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"

# ============================================================================
# Timing at both corners
# ============================================================================

foreach scene {slow fast} {
    puts $out "setup_wns_${scene}_ps   [format %.1f [sta::worst_slack -max -scene $scene]]"
    puts $out "setup_tns_${scene}_ps   [format %.1f [sta::total_negative_slack -max -scene $scene]]"
}
close $out

# Port paths, for the budgets
report_checks -path_delay max -scenes slow -from [all_inputs] -format end -group_path_count 3 >> $report
report_checks -path_delay max -scenes slow -to [all_outputs] -format end -group_path_count 3 >> $report

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
    > $::env(REPORTS_DIR)/thp_$::env(THP_STAGE)_slow_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end \
    > $::env(REPORTS_DIR)/thp_$::env(THP_STAGE)_slow_ends.rpt
puts [exec cat $report]

# ============================================================================
# Placement picture
# ============================================================================

set def_file $::env(RESULTS_DIR)/thp_$::env(THP_STAGE).def
write_def $def_file
file mkdir [file dirname $::env(THP_PICTURE)]
exec $::env(PYTHON_EXE) $::env(THP_ROOT)/flow/common/picture.py $def_file $::env(THP_PICTURE) \
    $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
file delete $def_file
puts "picture $::env(THP_PICTURE)"
