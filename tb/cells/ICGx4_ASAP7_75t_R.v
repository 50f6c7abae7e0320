// ============================================================================
// ICGx4_ASAP7_75t_R.v : test model of the ASAP7 clock gate cell
// ============================================================================

// Behavioural model for simulation only, from the cell's Liberty statetable.
// The enable latch is transparent while CLK is low.
module ICGx4_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

reg enable_latch;

always @(CLK or ENA or SE) begin
    if (~CLK)
        enable_latch = ENA | SE;
end

assign GCLK = CLK & enable_latch;

endmodule
