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

// Fault injection for the BIST test: bit 0 of word 5 of every instance reads
// as 0 when +sram_fault= names this macro in its comma-separated list.
reg fault_on;
string fault_list;
integer fault_start;
integer fault_index;

initial begin
    fault_on = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
        fault_start = 0;
        for (fault_index = 0; fault_index <= fault_list.len(); fault_index = fault_index + 1) begin
            if (fault_index == fault_list.len() || fault_list.substr(fault_index, fault_index) == ",") begin
                if (fault_list.substr(fault_start, fault_index - 1) == "fakeram7_128x64")
                    fault_on = 1'b1;
                fault_start = fault_index + 1;
            end
        end
    end
end

function [63:0] fault_mask;
    input [6:0] address;
    begin
        fault_mask = {63'd0, fault_on & (address == 7'd5)};
    end
endfunction

always @(posedge clk) begin
    if (ce_in & we_in)
        mem[addr_in] <= wd_in;
end

always @(posedge clk) begin
    if (ce_in & ~we_in)
        rd_out <= mem[addr_in] & ~fault_mask(addr_in);
end

endmodule
