// ============================================================================
// thp_lockup.v : scan lockup latch, transparent while clock is low
// ============================================================================

module thp_lockup (
    input  wire clk,
    input  wire d,
    output wire q
);

DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
);

endmodule
