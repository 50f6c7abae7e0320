# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed database
# ============================================================================

set odb_file     $::env(NETLIST_SIM_ODB)
set netlist_file $::env(NETLIST_SIM_OUT)

if {![file exists $odb_file]} {
    puts "write_netlist: missing database $odb_file"
    exit 1
}

read_db $odb_file
write_verilog $netlist_file
