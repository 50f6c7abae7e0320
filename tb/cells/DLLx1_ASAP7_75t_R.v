// ============================================================================
// DLLx1_ASAP7_75t_R.v : test model of the ASAP7 low-transparent latch
// ============================================================================

// Behavioural model for simulation only, from the cell's Liberty latch group.
module DLLx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire D,
    output reg  Q
);

always @(CLK or D) begin
    if (~CLK)
        Q = D;
end

endmodule
