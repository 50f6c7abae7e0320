// ============================================================================
// thp_sram_2p_64x64.v : 64x64 two-port register file with BIST access
// ============================================================================

module thp_sram_2p_64x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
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
wire        bist_in_range = ~|bist_addr[7:6];
wire        macro_ren     = bist_mode ? bist_read & bist_in_range : ren;
wire [5:0]  macro_raddr   = bist_mode ? bist_addr[5:0] : raddr;
wire        macro_wen     = bist_mode ? bist_write & bist_in_range : wen;
wire [5:0]  macro_waddr   = bist_mode ? bist_addr[5:0] : waddr;
wire [63:0] macro_wdata   = bist_mode ? {64{bist_bg}} : wdata;

// Both ports run on the core clock, and every write is a full word.
fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
);

// The compare is registered beside the macro, so the route to the
// controller starts at a flop and the error arrives two cycles after the read.
reg         bist_addr_valid;
always @(posedge clk) begin
    bist_addr_valid <= bist_in_range;
    bist_error <= bist_check & bist_addr_valid & (rdata != {64{bist_expect}});
end

endmodule
