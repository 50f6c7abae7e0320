# ============================================================================
# resize_pre.tcl : scan enable released for design repair
# ============================================================================

# The flow is timed in the functional mode, whose case values hold scan_en
# and the TAP's scan-mode register, so neither port buffering nor design
# repair sees their nets. The scan_en port alone drove the enable pins of
# all 4,839 scan flops and clock gates, and test_mode reached its nine
# loads across the die at about 1,000 ps of slew (ninth pass). Both switch
# when the TAP enters test, so this stage drops their case values, puts a
# buffer beside the scan_en port and lets design repair build both trees.
# Later stages read the SDC again and leave the trees as they are.
set scan_mode_register [get_cells -filter "ref_name =~ DFF*" u_tap.test_mode*]
if {[llength $scan_mode_register] != 1} {
    utl::error FLW 908 "resize_pre: expected one scan-mode register, found [llength $scan_mode_register]"
}
unset_case_analysis [get_pins -of_objects $scan_mode_register -filter "direction == output"]
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
set box   [[lindex [$port getBPins] 0] getBBox]
set dbu   [$block getDefUnits]
set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y     [expr {[$box yMin] / double($dbu) - 2.0}]
insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_en_buffer -net_name scan_en_tree
utl::info FLW 907 "resize_pre: scan_en buffered at ([format %.2f $x], [format %.2f $y]), case values of scan_en and test_mode released for design repair"
