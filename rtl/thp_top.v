// ============================================================================
// thp_top.v : Redbud-THP precoder lane, top level
// ============================================================================

module thp_top (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [63:0]  in_data,
    input  wire         in_cfg,
    input  wire         in_last,
    output wire         in_ready,

    output wire         ifft_valid,
    output wire         ifft_first,
    output wire [255:0] ifft_data,

    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out,

    input  wire         jtag_tck,
    input  wire         jtag_tms,
    input  wire         jtag_tdi,
    output wire         jtag_tdo,
    input  wire         jtag_trst_n
);

// ============================================================================
// Clock control and resets
// ============================================================================

wire       test_mode;
wire       core_rst_n;
wire       lane_enable;
wire       branch_rst;
wire       slice_rst_n;
wire       packet_open;
wire       can_accept;
wire       lane_idle;
wire [3:0] slice_busy;
wire       realign_busy;
wire       mbist_request;
wire       mbist_done;
wire       top_bist_done;
wire [3:0] slice_bist_done;
wire       bist_start;
wire       parked;
wire       bist_active;

thp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
);

thp_clock_ctrl u_clock_ctrl (
    .clk             (clk),
    .rst_n_sync      (core_rst_n),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_ready        (in_ready),
    .can_accept      (can_accept),
    .packet_open     (packet_open),
    .lane_idle       (lane_idle),
    .slice_busy      (slice_busy),
    .realign_busy    (realign_busy),
    .lane_enable     (lane_enable),
    .branch_rst      (branch_rst),
    .slice_rst_n     (slice_rst_n),
    .mbist_request   (mbist_request),
    .top_bist_done   (top_bist_done),
    .slice_bist_done (slice_bist_done),
    .bist_start      (bist_start),
    .mbist_done      (mbist_done),
    .parked          (parked),
    .bist_active     (bist_active)
);

// ----------------------------------------------------------------------------
// Branch registers
// ----------------------------------------------------------------------------

// These match the port registers inside each slice, so a top branch sees
// its enable, reset and BIST start on the same edge as the slices. They sit
// at the branch roots, ahead of the gates.
reg ingress_enable;
reg realign_enable;
reg config_enable;
reg ingress_rst;
reg realign_rst;
reg config_rst;
reg top_bist_start;

// Synthesis would merge these equal registers into one that drives every
// branch from a single place, so each branch's pair is kept apart.
(* keep *)
always @(posedge clk) begin
    ingress_enable <= lane_enable;
    ingress_rst <= branch_rst;
end

(* keep *)
always @(posedge clk) begin
    realign_enable <= lane_enable;
    realign_rst <= branch_rst;
end

(* keep *)
always @(posedge clk) begin
    config_enable <= lane_enable;
    config_rst <= branch_rst;
end

always @(posedge clk) begin
    top_bist_start <= bist_start;
end

// ----------------------------------------------------------------------------
// Root gates
// ----------------------------------------------------------------------------

wire clk_ingress;
wire clk_realign;
wire clk_config;

thp_clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (ingress_enable),
    .test_enable (test_mode),
    .gclk        (clk_ingress)
);

thp_clock_gate u_gate_realign (
    .clk         (clk),
    .enable      (realign_enable),
    .test_enable (test_mode),
    .gclk        (clk_realign)
);

thp_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .gclk        (clk_config)
);

// ============================================================================
// Ingress, configuration and distributor
// ============================================================================

wire        word_valid;
wire [3:0]  word_opcode;
wire [1:0]  word_profile;
wire [29:0] word_mask;
wire        word_cfg;
wire        word_first;
wire        word_last;
wire        word_empty;
wire        store;
wire        store_head;
wire [1:0]  store_kind;
wire [1:0]  store_profile;
wire        store_last;
wire        queue_valid;
wire [63:0] queue_data;
wire        queue_last;
wire        queue_pop;
wire        scan_valid;
wire        scan_head;
wire [1:0]  scan_kind;
wire [1:0]  scan_profile;
wire [29:0] scan_mask;
wire [2:0]  scan_engine;
wire        scan_next;
wire        scan_empty;
wire        ingress_idle;
wire        frame_fault;
wire        framing_error;
wire        config_error;

thp_ingress u_ingress (
    .clk           (clk_ingress),
    .rst           (ingress_rst),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_cfg        (in_cfg),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .packet_open   (packet_open),
    .can_accept    (can_accept),
    .word_valid    (word_valid),
    .word_opcode   (word_opcode),
    .word_profile  (word_profile),
    .word_mask     (word_mask),
    .word_cfg      (word_cfg),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_empty    (word_empty),
    .store         (store),
    .store_head    (store_head),
    .store_kind    (store_kind),
    .store_profile (store_profile),
    .store_last    (store_last),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_last    (queue_last),
    .queue_pop     (queue_pop),
    .scan_valid    (scan_valid),
    .scan_head     (scan_head),
    .scan_kind     (scan_kind),
    .scan_profile  (scan_profile),
    .scan_mask     (scan_mask),
    .scan_engine   (scan_engine),
    .scan_next     (scan_next),
    .scan_empty    (scan_empty),
    .ingress_idle  (ingress_idle)
);

thp_config u_config (
    .clk            (clk_config),
    .rst            (config_rst),
    .word_valid     (word_valid),
    .word_opcode    (word_opcode),
    .word_profile   (word_profile),
    .word_mask      (word_mask),
    .word_cfg       (word_cfg),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_empty     (word_empty),
    .store          (store),
    .store_head     (store_head),
    .store_kind     (store_kind),
    .store_profile  (store_profile),
    .store_last     (store_last),
    .frame_fault    (frame_fault),
    .active_profile (),
    .framing_error  (framing_error),
    .config_error   (config_error)
);

// ----------------------------------------------------------------------------
// Distributor, slot grid and ingress bus
// ----------------------------------------------------------------------------

wire        ing_valid;
wire [1:0]  ing_cmd;
wire [4:0]  ing_group;
wire [2:0]  ing_engine;
wire [63:0] ing_data;
wire [7:0]  ing_credit;
wire        grid_start;
wire        grid_parity;
wire [1:0]  grid_kind;

// Top BIST bus
wire        bist_mode;
wire        bist_read;
wire        bist_write;
wire [7:0]  bist_addr;
wire        bist_bg;
wire        bist_check;
wire        bist_expect;
wire [8:0]  bist_error;
wire [8:0]  top_bist_fail;

// Handoff between slices: index 0 comes from the distributor, s+1 from slice s
wire        hand_valid   [0:4];
wire [1:0]  hand_kind    [0:4];
wire [1:0]  hand_profile [0:4];
wire [14:0] hand_u_re    [0:4];
wire [14:0] hand_u_im    [0:4];

assign hand_u_re[0] = 15'd0;
assign hand_u_im[0] = 15'd0;

thp_distributor u_distributor (
    .clk          (clk_ingress),
    .rst          (ingress_rst),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_last   (queue_last),
    .queue_pop    (queue_pop),
    .scan_valid   (scan_valid),
    .scan_head    (scan_head),
    .scan_kind    (scan_kind),
    .scan_profile (scan_profile),
    .scan_mask    (scan_mask),
    .scan_engine  (scan_engine),
    .scan_next    (scan_next),
    .scan_empty   (scan_empty),
    .ingress_idle (ingress_idle),
    .frame_fault  (frame_fault),
    .lane_idle    (lane_idle),
    .ing_valid    (ing_valid),
    .ing_cmd      (ing_cmd),
    .ing_group    (ing_group),
    .ing_engine   (ing_engine),
    .ing_data     (ing_data),
    .ing_credit   (ing_credit),
    .tok_valid    (hand_valid[0]),
    .tok_kind     (hand_kind[0]),
    .tok_profile  (hand_profile[0]),
    .grid_start   (grid_start),
    .grid_parity  (grid_parity),
    .grid_kind    (grid_kind),
    .bist_mode    (bist_mode),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_error   (bist_error[0])
);

// ============================================================================
// Slices
// ============================================================================

wire [3:0]   res_valid;
wire [3:0]   res_engine;
wire [3:0]   res_parity;
wire [15:0]  res_pair;
wire [255:0] res_data;
wire [23:0]  slice_bist_fail;

// ----------------------------------------------------------------------------
// Scan entry into the slices
// ----------------------------------------------------------------------------

// Chain 6s+j runs through a top segment, stitched ahead of its lockup latch
// after placement, into segment j of slice s. The latch holds the top's
// last bit for half a cycle, so a slice whose tree runs late still takes it.
wire [23:0] slice_scan_in;

genvar chain;
generate
    for (chain = 0; chain < 24; chain = chain + 1) begin : g_chain
        thp_lockup u_lockup (
            .clk (clk),
            .d   (scan_in[chain]),
            .q   (slice_scan_in[chain])
        );
    end
endgenerate

genvar slice;
generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
        localparam [1:0] POSITION = slice;

        thp_slice u_slice (
            .clk          (clk),
            .rst_n        (slice_rst_n),
            .clk_en       (lane_enable),
            .test_mode    (test_mode),
            .scan_en      (scan_en),
            .scan_in      (slice_scan_in[6*slice +: 6]),
            .scan_out     (scan_out[6*slice +: 6]),
            .ing_valid    (ing_valid),
            .ing_cmd      (ing_cmd),
            .ing_group    (ing_group),
            .ing_engine   (ing_engine),
            .ing_data     (ing_data),
            .ing_slice    (POSITION),
            .ing_credit   (ing_credit[2*slice +: 2]),
            .bist_start   (bist_start),
            .bist_done    (slice_bist_done[slice]),
            .bist_fail    (slice_bist_fail[6*slice +: 6]),
            .busy         (slice_busy[slice]),
            .hin_valid    (hand_valid[slice]),
            .hin_kind     (hand_kind[slice]),
            .hin_profile  (hand_profile[slice]),
            .hin_u_re     (hand_u_re[slice]),
            .hin_u_im     (hand_u_im[slice]),
            .hout_valid   (hand_valid[slice + 1]),
            .hout_kind    (hand_kind[slice + 1]),
            .hout_profile (hand_profile[slice + 1]),
            .hout_u_re    (hand_u_re[slice + 1]),
            .hout_u_im    (hand_u_im[slice + 1]),
            .res_valid    (res_valid[slice]),
            .res_engine   (res_engine[slice]),
            .res_parity   (res_parity[slice]),
            .res_pair     (res_pair[4*slice +: 4]),
            .res_data     (res_data[64*slice +: 64])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// Handoff check
// ----------------------------------------------------------------------------

// Engine 2s+2 starts every slot exactly 2L = 124 cycles after engine 2s, so
// each token reaches slice s+1 124 cycles after it reached slice s. Slice 3's
// output is held to the same rule. The delay lines feed this check alone.
reg [123:0] token_delay [0:3];
integer     hop;

always @(posedge clk_ingress) begin
    for (hop = 0; hop < 4; hop = hop + 1) begin
        if (ingress_rst) begin
            token_delay[hop] <= 124'd0;
        end
        else begin
            token_delay[hop] <= {token_delay[hop][122:0], hand_valid[hop]};
        end
    end
end

// Checks start once this unit has seen its reset. The 16-bit pattern keeps
// a random power-up state from passing for a reset in simulation.
reg [15:0] checks_armed;

always @(posedge clk_ingress) begin
    if (ingress_rst)
        checks_armed <= 16'hA5C3;
end

wire checks_on = ~ingress_rst & (checks_armed == 16'hA5C3);

always @(posedge clk_ingress) begin
    if (checks_on) begin
        for (hop = 0; hop < 4; hop = hop + 1) begin
            assert (hand_valid[hop + 1] == token_delay[hop][123]);
        end
    end
end

// ============================================================================
// Realignment
// ============================================================================

thp_realign u_realign (
    .clk         (clk_realign),
    .rst         (realign_rst),
    .scan_en     (scan_en),
    .grid_start  (grid_start),
    .grid_parity (grid_parity),
    .grid_kind   (grid_kind),
    .res_valid   (res_valid),
    .res_engine  (res_engine),
    .res_parity  (res_parity),
    .res_pair    (res_pair),
    .res_data    (res_data),
    .ifft_valid  (ifft_valid),
    .ifft_first  (ifft_first),
    .ifft_data   (ifft_data),
    .busy        (realign_busy),
    .bist_mode   (bist_mode),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error[8:1])
);

// ============================================================================
// Test
// ============================================================================

// The banks' last compare reaches the fail bits one cycle after the
// controller's done, because the banks take the BIST bus through a register
// of their own. Done is delayed by that cycle.
wire controller_done;
reg  top_bist_done_late;

always @(posedge clk_ingress) begin
    if (ingress_rst)
        top_bist_done_late <= 1'b0;
    else
        top_bist_done_late <= controller_done;
end

assign top_bist_done = top_bist_done_late;

// Bit-allocation memory first, then realignment banks 0 to 7
thp_mbist #(
    .ADDR_BITS  (8),
    .NUM_MACROS (9)
) u_mbist (
    .clk         (clk_ingress),
    .rst         (ingress_rst),
    .start       (top_bist_start),
    .done        (controller_done),
    .fail        (top_bist_fail),
    .bist_mode   (bist_mode),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
);

thp_tap u_tap (
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (test_mode),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_fail    ({top_bist_fail, slice_bist_fail}),
    .lane_status   ({bist_active, parked, config_error, framing_error})
);

endmodule
