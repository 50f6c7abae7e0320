# ============================================================================
# scan_replace.tcl : swap core-clock flops for scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 901 "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Only flops on the core clock join the chains. The TAP's flops run on tck,
# and the flops with an asynchronous reset have no scan twin.
set swapped 0
foreach cell [all_registers -clock clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} scan_name]} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "scan_replace: no scan twin $scan_name for [$inst getName]"
    }

    set name   [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_qn"]
    }
    odb::dbInst_destroy $inst

    # SI takes the flop's own output until the chains are stitched by
    # placement, so that each scan input already carries a flop's load.
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $output
    [$scan_inst findITerm SE]  connect $scan_enable
    [$scan_inst findITerm SI]  connect $output
    incr swapped
}

utl::info FLW 903 "scan_replace: $swapped flops swapped for scan flops"
if {$swapped == 0} {
    utl::error FLW 904 "scan_replace: no flop found on clock clk"
}
