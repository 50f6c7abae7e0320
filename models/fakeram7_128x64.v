// ============================================================================
// fakeram7_128x64.v : simulation model of the 128x64 single-port SRAM
// ============================================================================

module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

reg [63:0] mem [0:127];

// Fault injection for the BIST runs. Each plusarg below holds a
// comma-separated list of macro names, and the fault is present in every
// instance of a listed macro.
//   +sram_fault=     bit 0 of word 5 reads as 0
//   +sram_coupling=  a write that takes a bit of word 100 from 0 to 1 also
//                    sets that bit of word 70
// The aggressor lies above the victim, so March C- detects the coupling
// fault only in a descending element, at the read of word 70 in the first.
// The two addresses are wires, not parameters: synthesis reads this file with
// the macro as a black box, whose Liberty cell has no parameters.
wire [6:0] coupling_victim    = 7'd70;
wire [6:0] coupling_aggressor = 7'd100;

reg    fault_on;
reg    coupling_on;
string fault_names;

function automatic logic listed(input string names);
    integer start;
    listed = 1'b0;
    start = 0;
    for (integer index = 0; index <= names.len(); index = index + 1) begin
        if (index == names.len() || names.substr(index, index) == ",") begin
            if (names.substr(start, index - 1) == "fakeram7_128x64")
                listed = 1'b1;
            start = index + 1;
        end
    end
endfunction

initial begin
    fault_on = 1'b0;
    coupling_on = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_names))
        fault_on = listed(fault_names);
    if ($value$plusargs("sram_coupling=%s", fault_names))
        coupling_on = listed(fault_names);
end

function [63:0] fault_mask;
    input [6:0] address;
    begin
        fault_mask = {63'd0, fault_on & (address == 7'd5)};
    end
endfunction

wire coupling = coupling_on & (addr_in == coupling_aggressor);

always @(posedge clk) begin
    if (ce_in & we_in) begin
        mem[addr_in] <= wd_in;
        if (coupling)
            mem[coupling_victim] <= mem[coupling_victim] | (wd_in & ~mem[addr_in]);
    end
end

always @(posedge clk) begin
    if (ce_in & ~we_in)
        rd_out <= mem[addr_in] & ~fault_mask(addr_in);
end

endmodule
