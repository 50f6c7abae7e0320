// ============================================================================
// fakeram7_256x32.v : simulation model of the 256x32 single-port SRAM
// ============================================================================

module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

reg [31:0] mem [0:255];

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
                if (fault_list.substr(fault_start, fault_index - 1) == "fakeram7_256x32")
                    fault_on = 1'b1;
                fault_start = fault_index + 1;
            end
        end
    end
end

function [31:0] fault_mask;
    input [7:0] address;
    begin
        fault_mask = {31'd0, fault_on & (address == 8'd5)};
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
