// ============================================================================
// thp_clock_gate.v : root clock gate with test enable
// ============================================================================

module thp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
);

endmodule
