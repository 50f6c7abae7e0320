# ============================================================================
# resize_pre.tcl : scan enable released for design repair
# ============================================================================

# The flow is timed in the functional mode, whose case value holds scan_en
# at 0, so neither port buffering nor design repair sees its net, and the
# port alone drove the enable pins of all 4,839 scan flops and clock gates
# (ninth pass). scan_en still switches between shift and capture, so this
# stage drops the case value, puts a buffer beside the port and lets design
# repair build the tree below it. Later stages read the SDC again and
# leave the tree as it is.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
set box   [[lindex [$port getBPins] 0] getBBox]
set dbu   [$block getDefUnits]
set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y     [expr {[$box yMin] / double($dbu) - 2.0}]
insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_en_buffer -net_name scan_en_tree
utl::info FLW 907 "resize_pre: scan_en buffered at ([format %.2f $x], [format %.2f $y]), case value released for design repair"
