// ============================================================================
// thp_sram_1p_128x64.v : 128x64 single-port SRAM with BIST access
// ============================================================================

module thp_sram_1p_128x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,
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
wire        bist_in_range = ~bist_addr[7];
wire        macro_ce      = bist_mode ? bist_in_range & (bist_read | bist_write) : ce;
wire        macro_we      = bist_mode ? bist_write : we;
wire [6:0]  macro_addr    = bist_mode ? bist_addr[6:0] : addr;
wire [63:0] macro_wdata   = bist_mode ? {64{bist_bg}} : wdata;

fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
);

// The compare is registered beside the macro, so the route to the
// controller starts at a flop and the error arrives two cycles after the read.
reg         bist_addr_valid;
always @(posedge clk) begin
    bist_addr_valid <= bist_in_range;
    bist_error <= bist_check & bist_addr_valid & (rdata != {64{bist_expect}});
end

endmodule
