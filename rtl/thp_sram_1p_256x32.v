// ============================================================================
// thp_sram_1p_256x32.v : 256x32 single-port SRAM with BIST access
// ============================================================================

module thp_sram_1p_256x32 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata,
    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_check,
    input  wire        bist_expect,
    output reg         bist_error
);

// BIST multiplexers
wire        macro_ce      = bist_mode ? bist_read | bist_write : ce;
wire        macro_we      = bist_mode ? bist_write : we;
wire [7:0]  macro_addr    = bist_mode ? bist_addr[7:0] : addr;
wire [31:0] macro_wdata   = bist_mode ? {32{bist_bg}} : wdata;

fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
);

// The compare is registered beside the macro, so the route to the
// controller starts at a flop and the error arrives two cycles after the read.
always @(posedge clk) begin
    bist_error <= bist_check & (rdata != {32{bist_expect}});
end

endmodule
