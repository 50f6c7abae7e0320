// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64x64 two-port register file
// ============================================================================

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0] mem [0:63];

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
                if (fault_list.substr(fault_start, fault_index - 1) == "fakeregfile_64x64")
                    fault_on = 1'b1;
                fault_start = fault_index + 1;
            end
        end
    end
end

function [63:0] fault_mask;
    input [5:0] address;
    begin
        fault_mask = {63'd0, fault_on & (address == 6'd5)};
    end
endfunction
integer bit_index;

// Masked write, bit by bit
always @(posedge wclk) begin
    if (wen_in) begin
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
            if (wmask_in[bit_index])
                mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
    end
end

// A read of the word written in the same cycle returns the old word.
always @(posedge rclk) begin
    if (ren_in)
        rdata_out <= mem[raddr_in] & ~fault_mask(raddr_in);
end

endmodule
