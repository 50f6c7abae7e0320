// ============================================================================
// fakeregfile_32x46.v : simulation model of the 32x46 two-port register file
// ============================================================================

module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [4:0]  raddr_in,
    output reg  [45:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in
);

reg [45:0] mem [0:31];

// Fault injection for the BIST test: +sram_fault=fakeregfile_32x46 reads bit 0 of
// word 5 of every instance of this macro as 0.
reg fault_on;
string fault_macro;

initial begin
    fault_on = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_macro))
        fault_on = (fault_macro == "fakeregfile_32x46");
end

function [45:0] fault_mask;
    input [4:0] address;
    begin
        fault_mask = {45'd0, fault_on & (address == 5'd5)};
    end
endfunction
integer bit_index;

// Masked write, bit by bit
always @(posedge wclk) begin
    if (wen_in) begin
        for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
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
