// ============================================================================
// thp_engine_loop.v : two-cycle tone loop of one engine
// ============================================================================

module thp_engine_loop (
    input  wire        clk,
    input  wire [14:0] v_re,
    input  wire [14:0] v_im,
    input  wire [11:0] c1_re,
    input  wire [11:0] c1_im,
    input  wire [2:0]  m,
    input  wire        first,
    input  wire [14:0] hin_u_re,
    input  wire [14:0] hin_u_im,
    output reg  [14:0] u_re,
    output reg  [14:0] u_im
);

    // ------------------------------------------------------------------------
    // Stage 1: v minus c1 times the previous u, in carry-save form
    // ------------------------------------------------------------------------

    // Tone 0 takes u of tone 29 of the engine below from the handoff register.
    wire [14:0] prev_re = first ? hin_u_re : u_re;
    wire [14:0] prev_im = first ? hin_u_im : u_im;

    // The ones below bit 10 turn the final shift into the floor of the
    // product alone: bits [24:10] of v*2^10 + 1023 - p are v - floor(p/2^10).
    wire [24:0] base_re = {v_re, 10'h3ff};
    wire [24:0] base_im = {v_im, 10'h3ff};

    wire [24:0] tree_sum_re;
    wire [24:0] tree_carry_re;
    wire [24:0] tree_sum_im;
    wire [24:0] tree_carry_im;

    thp_engine_cmac #(
        .MCAND_BITS (15),
        .WIDTH      (25)
    ) u_cmac (
        .c_re     (c1_re),
        .c_im     (c1_im),
        .x_re     (prev_re),
        .x_im     (prev_im),
        .base_re  (base_re),
        .base_im  (base_im),
        .sum_re   (tree_sum_re),
        .carry_re (tree_carry_re),
        .sum_im   (tree_sum_im),
        .carry_im (tree_carry_im)
    );

    reg [24:0] sum_re;
    reg [24:0] carry_re;
    reg [24:0] sum_im;
    reg [24:0] carry_im;
    reg [2:0]  m_mid;

    always @(posedge clk) begin
        sum_re   <= tree_sum_re;
        carry_re <= tree_carry_re;
        sum_im   <= tree_sum_im;
        carry_im <= tree_carry_im;
        m_mid    <= m;
    end

    // ------------------------------------------------------------------------
    // Stage 2: final addition and modulo wrap
    // ------------------------------------------------------------------------

    // The carry word's two low bits are always zero, so the adder starts at
    // bit 2. Bits 2 to 9 only carry into x.
    wire [14:0] x_re;
    wire [14:0] x_im;

    thp_prefix_adder #(
        .WIDTH (23),
        .LOW   (8)
    ) u_q_re (
        .a   (sum_re[24:2]),
        .b   (carry_re[24:2]),
        .sum (x_re)
    );

    thp_prefix_adder #(
        .WIDTH (23),
        .LOW   (8)
    ) u_q_im (
        .a   (sum_im[24:2]),
        .b   (carry_im[24:2]),
        .sum (x_im)
    );

    // The modulo interval [-2^m, 2^m) is a wrap at bit m+10.
    reg  [14:0] wrap_re;
    reg  [14:0] wrap_im;

    always @(*) begin
        case (m_mid)
            3'd1:    wrap_re = {{3{x_re[11]}}, x_re[11:0]};
            3'd2:    wrap_re = {{2{x_re[12]}}, x_re[12:0]};
            3'd3:    wrap_re = {x_re[13], x_re[13:0]};
            3'd4:    wrap_re = x_re;
            default: wrap_re = 15'd0;
        endcase
        case (m_mid)
            3'd1:    wrap_im = {{3{x_im[11]}}, x_im[11:0]};
            3'd2:    wrap_im = {{2{x_im[12]}}, x_im[12:0]};
            3'd3:    wrap_im = {x_im[13], x_im[13:0]};
            3'd4:    wrap_im = x_im;
            default: wrap_im = 15'd0;
        endcase
    end

    always @(posedge clk) begin
        u_re <= wrap_re;
        u_im <= wrap_im;
    end

endmodule
