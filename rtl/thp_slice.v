// ============================================================================
// thp_slice.v : slice partition with two precoder engines
// ============================================================================

module thp_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_en,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out,

    // Ingress bus
    input  wire        ing_valid,
    input  wire [1:0]  ing_cmd,
    input  wire [4:0]  ing_group,
    input  wire [2:0]  ing_engine,
    input  wire [63:0] ing_data,
    input  wire [1:0]  ing_slice,
    output wire [1:0]  ing_credit,

    // BIST and status
    input  wire        bist_start,
    output wire        bist_done,
    output wire [5:0]  bist_fail,
    output reg         busy,

    // Handoff from the west
    input  wire        hin_valid,
    input  wire [1:0]  hin_kind,
    input  wire [1:0]  hin_profile,
    input  wire [14:0] hin_u_re,
    input  wire [14:0] hin_u_im,

    // Handoff to the east
    output wire        hout_valid,
    output wire [1:0]  hout_kind,
    output wire [1:0]  hout_profile,
    output wire [14:0] hout_u_re,
    output wire [14:0] hout_u_im,

    // Result bus
    output reg         res_valid,
    output reg         res_engine,
    output reg         res_parity,
    output reg  [3:0]  res_pair,
    output reg  [63:0] res_data
);

    // ========================================================================
    // Root clock gate and reset
    // ========================================================================

    // Both registers run on the ungated clock, so the enable is on time at
    // the gate and the reset reaches the slice whatever the gate state.
    reg  gate_enable;
    reg  rst;
    wire gclk;

    always @(posedge clk) begin
        gate_enable <= clk_en;
        rst <= ~rst_n;
    end

    thp_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gclk        (gclk)
    );

    // Scan chains are stitched after synthesis.
    assign scan_out = 6'd0;

    // ========================================================================
    // Port registers
    // ========================================================================

    reg        ing_valid_r;
    reg [1:0]  ing_cmd_r;
    reg [4:0]  ing_group_r;
    reg [2:0]  ing_engine_r;
    reg [63:0] ing_data_r;
    reg [1:0]  ing_slice_r;
    reg        bist_start_r;

    always @(posedge gclk) begin
        if (rst) begin
            ing_valid_r <= 1'b0;
            bist_start_r <= 1'b0;
        end
        else begin
            ing_valid_r <= ing_valid;
            bist_start_r <= bist_start;
        end
        ing_cmd_r <= ing_cmd;
        ing_group_r <= ing_group;
        ing_engine_r <= ing_engine;
        ing_data_r <= ing_data;
        ing_slice_r <= ing_slice;
    end

    // ========================================================================
    // Memory BIST
    // ========================================================================

    wire       bist_mode;
    wire       bist_read;
    wire       bist_write;
    wire [7:0] bist_addr;
    wire       bist_bg;
    wire       bist_check;
    wire       bist_expect;
    wire [2:0] west_error;
    wire [2:0] east_error;

    thp_mbist #(
        .ADDR_BITS  (7),
        .NUM_MACROS (6)
    ) u_mbist (
        .clk         (gclk),
        .rst         (rst),
        .start       (bist_start_r),
        .done        (bist_done),
        .fail        (bist_fail),
        .bist_mode   (bist_mode),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_error  ({east_error, west_error})
    );

    // ========================================================================
    // Engines 2s (west) and 2s+1 (east)
    // ========================================================================

    wire        west_busy;
    wire        east_busy;
    wire        west_hout_valid;
    wire [1:0]  west_hout_kind;
    wire [1:0]  west_hout_profile;
    wire [14:0] west_hout_u_re;
    wire [14:0] west_hout_u_im;
    wire        west_res_valid;
    wire        west_res_parity;
    wire [3:0]  west_res_pair;
    wire [63:0] west_res_data;
    wire        east_res_valid;
    wire        east_res_parity;
    wire [3:0]  east_res_pair;
    wire [63:0] east_res_data;

    thp_engine u_west (
        .clk          (gclk),
        .rst          (rst),
        .index        ({ing_slice_r, 1'b0}),
        .ing_valid    (ing_valid_r),
        .ing_cmd      (ing_cmd_r),
        .ing_group    (ing_group_r),
        .ing_engine   (ing_engine_r),
        .ing_data     (ing_data_r),
        .credit       (ing_credit[0]),
        .busy         (west_busy),
        .hin_valid    (hin_valid),
        .hin_kind     (hin_kind),
        .hin_profile  (hin_profile),
        .hin_u_re     (hin_u_re),
        .hin_u_im     (hin_u_im),
        .hout_valid   (west_hout_valid),
        .hout_kind    (west_hout_kind),
        .hout_profile (west_hout_profile),
        .hout_u_re    (west_hout_u_re),
        .hout_u_im    (west_hout_u_im),
        .res_valid    (west_res_valid),
        .res_parity   (west_res_parity),
        .res_pair     (west_res_pair),
        .res_data     (west_res_data),
        .bist_mode    (bist_mode),
        .bist_read    (bist_read),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_bg      (bist_bg),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (west_error)
    );

    thp_engine u_east (
        .clk          (gclk),
        .rst          (rst),
        .index        ({ing_slice_r, 1'b1}),
        .ing_valid    (ing_valid_r),
        .ing_cmd      (ing_cmd_r),
        .ing_group    (ing_group_r),
        .ing_engine   (ing_engine_r),
        .ing_data     (ing_data_r),
        .credit       (ing_credit[1]),
        .busy         (east_busy),
        .hin_valid    (west_hout_valid),
        .hin_kind     (west_hout_kind),
        .hin_profile  (west_hout_profile),
        .hin_u_re     (west_hout_u_re),
        .hin_u_im     (west_hout_u_im),
        .hout_valid   (hout_valid),
        .hout_kind    (hout_kind),
        .hout_profile (hout_profile),
        .hout_u_re    (hout_u_re),
        .hout_u_im    (hout_u_im),
        .res_valid    (east_res_valid),
        .res_parity   (east_res_parity),
        .res_pair     (east_res_pair),
        .res_data     (east_res_data),
        .bist_mode    (bist_mode),
        .bist_read    (bist_read),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_bg      (bist_bg),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (east_error)
    );

    // ========================================================================
    // Result bus and status
    // ========================================================================

    // The two engines write on complementary cycles, since L = 62 is 2
    // modulo 4, so the bus needs no arbitration.
    always @(posedge gclk) begin
        if (rst) begin
            res_valid <= 1'b0;
            busy <= 1'b0;
        end
        else begin
            res_valid <= west_res_valid | east_res_valid;
            busy <= west_busy | east_busy;
        end
        res_engine <= east_res_valid;
        res_parity <= east_res_valid ? east_res_parity : west_res_parity;
        res_pair <= east_res_valid ? east_res_pair : west_res_pair;
        res_data <= east_res_valid ? east_res_data : west_res_data;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // The token must reach the east engine's input register exactly 62
    // cycles after the west one's. The delay line feeds this check alone.
    reg [61:0] token_delay;

    always @(posedge gclk) begin
        if (rst)
            token_delay <= 62'd0;
        else
            token_delay <= {token_delay[60:0], hin_valid};
    end

    // Checks start once this unit has seen its reset. The 16-bit pattern keeps
    // a random power-up state from passing for a reset in simulation.
    reg [15:0] checks_armed;

    always @(posedge gclk) begin
        if (rst)
            checks_armed <= 16'hA5C3;
    end

    wire checks_on = ~rst & (checks_armed == 16'hA5C3);

    always @(posedge gclk) begin
        if (checks_on) begin
            assert (!(west_res_valid && east_res_valid));
            assert (west_hout_valid == token_delay[61]);
        end
    end

endmodule
