// ============================================================================
// thp_engine.v : precoder engine of 30 tones, two interleaved slots
// ============================================================================

module thp_engine (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  index,

    // Ingress bus, registered at the slice edge
    input  wire        ing_valid,
    input  wire [1:0]  ing_cmd,
    input  wire [4:0]  ing_group,
    input  wire [2:0]  ing_engine,
    input  wire [63:0] ing_data,
    output wire        credit,
    output wire        busy,

    // Handoff from the engine below, taken into the input register here
    input  wire        hin_valid,
    input  wire [1:0]  hin_kind,
    input  wire [1:0]  hin_profile,
    input  wire [14:0] hin_u_re,
    input  wire [14:0] hin_u_im,

    // Handoff output register
    output reg         hout_valid,
    output reg  [1:0]  hout_kind,
    output reg  [1:0]  hout_profile,
    output reg  [14:0] hout_u_re,
    output reg  [14:0] hout_u_im,

    // Pair output register
    output reg         res_valid,
    output reg         res_parity,
    output reg  [3:0]  res_pair,
    output reg  [63:0] res_data,

    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire [2:0]  bist_error
);

    localparam [1:0] KIND_EMPTY  = 2'd0;
    localparam [1:0] KIND_DATA   = 2'd1;

    // Turn record fields
    localparam REC_VALID   = 0;
    localparam REC_CTX     = 1;
    localparam REC_KIND    = 2;
    localparam REC_PROFILE = 4;
    localparam REC_TONE    = 6;
    localparam REC_HIST    = 11;
    localparam REC_BITS    = 12;

    // ========================================================================
    // Handoff input register
    // ========================================================================

    reg        token_valid;
    reg [1:0]  token_kind;
    reg [1:0]  token_profile;
    reg [14:0] below_u_re;
    reg [14:0] below_u_im;

    always @(posedge clk) begin
        if (rst)
            token_valid <= 1'b0;
        else
            token_valid <= hin_valid;
        token_kind <= hin_kind;
        token_profile <= hin_profile;
        below_u_re <= hin_u_re;
        below_u_im <= hin_u_im;
    end

    // ========================================================================
    // Turn sequencer
    // ========================================================================

    // Slots alternate between two contexts. A context issues a turn every
    // second cycle from two cycles after its token, and its next token can
    // arrive in the cycle of its turn 29.
    reg        phase;
    reg        ctx_next;
    reg [1:0]  ctx_run;
    reg [1:0]  ctx_wait;
    reg [1:0]  ctx_parity;
    reg [1:0]  ctx_hist;
    reg [4:0]  ctx_tone    [0:1];
    reg [1:0]  ctx_kind    [0:1];
    reg [1:0]  ctx_profile [0:1];
    reg [1:0]  last_kind;

    wire [1:0] issue      = ctx_run & ~ctx_wait;
    wire       turn_valid = |issue;
    wire       turn_ctx   = issue[1];
    wire [4:0] turn_tone  = ctx_tone[turn_ctx];
    wire [1:0] start_hit  = {token_valid & ctx_next, token_valid & ~ctx_next};

    integer c;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
            ctx_next <= 1'b0;
            ctx_run <= 2'b00;
            ctx_wait <= 2'b00;
            ctx_parity <= 2'b00;
            ctx_hist <= 2'b00;
            last_kind <= KIND_EMPTY;
            for (c = 0; c < 2; c = c + 1) begin
                ctx_tone[c] <= 5'd0;
                ctx_kind[c] <= KIND_EMPTY;
                ctx_profile[c] <= 2'd0;
            end
        end
        else begin
            phase <= ~phase;
            ctx_next <= ctx_next ^ token_valid;

            // History is zero after an empty, configuration or BIST slot.
            if (bist_mode)
                last_kind <= KIND_EMPTY;
            else if (token_valid)
                last_kind <= token_kind;

            for (c = 0; c < 2; c = c + 1) begin
                if (start_hit[c]) begin
                    ctx_run[c] <= 1'b1;
                    ctx_wait[c] <= 1'b1;
                    ctx_parity[c] <= phase;
                    ctx_hist[c] <= (last_kind == KIND_DATA) & ~bist_mode;
                    ctx_tone[c] <= 5'd0;
                    ctx_kind[c] <= token_kind;
                    ctx_profile[c] <= token_profile;
                end
                else if (ctx_run[c]) begin
                    ctx_wait[c] <= ~ctx_wait[c];
                    if (issue[c]) begin
                        ctx_tone[c] <= ctx_tone[c] + 5'd1;
                        if (ctx_tone[c] == 5'd29)
                            ctx_run[c] <= 1'b0;
                    end
                end
            end
        end
    end

    // The read port goes first to the context whose turns fall in this cycle.
    wire [1:0] own = start_hit | {ctx_parity[1] == phase, ctx_parity[0] == phase};

    // ------------------------------------------------------------------------
    // Handoff output register
    // ------------------------------------------------------------------------

    wire [14:0] u_re;
    wire [14:0] u_im;

    always @(posedge clk) begin
        if (rst)
            hout_valid <= 1'b0;
        else
            hout_valid <= turn_valid & (turn_tone == 5'd29);
        hout_kind <= ctx_kind[turn_ctx];
        hout_profile <= ctx_profile[turn_ctx];
        hout_u_re <= u_re;
        hout_u_im <= u_im;
    end

    // ========================================================================
    // Turn pipeline
    // ========================================================================

    // rec[i] describes the turn issued i cycles earlier.
    reg  [REC_BITS-1:0] rec [1:10];
    wire [REC_BITS-1:0] rec_issue = {ctx_hist[turn_ctx], turn_tone, ctx_profile[turn_ctx], ctx_kind[turn_ctx], turn_ctx, turn_valid};
    integer stage;

    always @(posedge clk) begin
        if (rst) begin
            for (stage = 1; stage <= 10; stage = stage + 1)
                rec[stage] <= {REC_BITS{1'b0}};
        end
        else begin
            rec[1] <= rec_issue;
            for (stage = 2; stage <= 10; stage = stage + 1)
                rec[stage] <= rec[stage-1];
        end
    end

    wire       t2_take    = rec[2][REC_VALID];
    wire       t3_data    = rec[3][REC_VALID] & (rec[3][REC_KIND +: 2] == KIND_DATA);
    wire [1:0] t3_profile = rec[3][REC_PROFILE +: 2];
    wire [4:0] t3_tone    = rec[3][REC_TONE +: 5];
    wire       t4_hist    = rec[4][REC_HIST];
    wire       t5_data    = rec[5][REC_VALID] & (rec[5][REC_KIND +: 2] == KIND_DATA);
    wire       t6_first   = rec[6][REC_TONE +: 5] == 5'd0;
    wire       t10_data   = rec[10][REC_VALID] & (rec[10][REC_KIND +: 2] == KIND_DATA);
    wire [4:0] t10_tone   = rec[10][REC_TONE +: 5];

    // ========================================================================
    // Input queue, taken two cycles after the turn
    // ========================================================================

    wire [63:0] item;
    wire        item_write;
    wire        queue_busy;

    thp_engine_queue u_queue (
        .clk         (clk),
        .rst         (rst),
        .index       (index),
        .ing_valid   (ing_valid),
        .ing_cmd     (ing_cmd),
        .ing_group   (ing_group),
        .ing_engine  (ing_engine),
        .ing_data    (ing_data),
        .start       (token_valid),
        .start_ctx   (ctx_next),
        .own         (own),
        .start_kind  (token_kind),
        .next_take   (rec[1][REC_VALID]),
        .next_ctx    (rec[1][REC_CTX]),
        .next_kind   (rec[1][REC_KIND +: 2]),
        .next_tone   (rec[1][REC_TONE +: 5]),
        .take        (t2_take),
        .take_ctx    (rec[2][REC_CTX]),
        .take_kind   (rec[2][REC_KIND +: 2]),
        .take_tone   (rec[2][REC_TONE +: 5]),
        .item        (item),
        .item_write  (item_write),
        .credit      (credit),
        .busy        (queue_busy),
        .bist_mode   (bist_mode),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_error  (bist_error[2])
    );

    // ========================================================================
    // Coefficient and history memories, three cycles after the turn
    // ========================================================================

    // A data turn reads tone k's row of its profile. A configuration turn
    // writes the row taken from the queue in the same access slot.
    wire [63:0] coef_rdata;
    wire [45:0] hist_rdata;

    thp_sram_1p_128x64 u_coef (
        .clk         (clk),
        .ce          (t3_data | item_write),
        .we          (item_write),
        .addr        ({t3_profile, t3_tone}),
        .wdata       (item),
        .rdata       (coef_rdata),
        .bist_mode   (bist_mode),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_error  (bist_error[0])
    );

    reg  [45:0] hist_wdata;

    thp_sram_2p_32x46 u_hist (
        .clk         (clk),
        .ren         (t3_data),
        .raddr       (t3_tone),
        .rdata       (hist_rdata),
        .wen         (t10_data),
        .waddr       (t10_tone),
        .wdata       (hist_wdata),
        .bist_mode   (bist_mode),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_error  (bist_error[1])
    );

    reg [7:0]  field_t4;
    reg [7:0]  field_t5;
    reg [63:0] coef_t5;
    reg [45:0] hist_t5;

    always @(posedge clk) begin
        field_t4 <= item[7:0];
        field_t5 <= field_t4;
        coef_t5 <= coef_rdata;
        hist_t5 <= t4_hist ? hist_rdata : 46'd0;
    end

    // ========================================================================
    // Mapping and inter-symbol term, five cycles after the turn
    // ========================================================================

    // Loadings 2, 4, 6 and 8 give m = 1 to 4, every other code gives 0.
    reg [2:0] m_t5;

    always @(*) begin
        case (coef_t5[63:60])
            4'd2:    m_t5 = 3'd1;
            4'd4:    m_t5 = 3'd2;
            4'd6:    m_t5 = 3'd3;
            4'd8:    m_t5 = 3'd4;
            default: m_t5 = 3'd0;
        endcase
        if (!t5_data)
            m_t5 = 3'd0;
    end

    // Index i gives the odd level 2i - (2^m - 1) = (2i + 1) - 2^m. With m = 0
    // both indices are 0 and the level is 0.
    reg [3:0] index_i;
    reg [3:0] index_q;

    always @(*) begin
        case (m_t5)
            3'd1: begin
                index_i = {3'd0, field_t5[1]};
                index_q = {3'd0, field_t5[0]};
            end
            3'd2: begin
                index_i = {2'd0, field_t5[3:2]};
                index_q = {2'd0, field_t5[1:0]};
            end
            3'd3: begin
                index_i = {1'd0, field_t5[5:3]};
                index_q = {1'd0, field_t5[2:0]};
            end
            3'd4: begin
                index_i = field_t5[7:4];
                index_q = field_t5[3:0];
            end
            default: begin
                index_i = 4'd0;
                index_q = 4'd0;
            end
        endcase
    end

    wire [4:0] a_re = {index_i, 1'b1} - (5'd1 << m_t5);
    wire [4:0] a_im = {index_q, 1'b1} - (5'd1 << m_t5);

    // v = a*2^10 - floor(c2 h / 2^14), formed as bits [28:14] of
    // a*2^24 + (2^14 - 1) - c2 h.
    wire [28:0] pre_sum_re;
    wire [28:0] pre_carry_re;
    wire [28:0] pre_sum_im;
    wire [28:0] pre_carry_im;

    thp_engine_cmac #(
        .MCAND_BITS (23),
        .WIDTH      (29)
    ) u_cmac (
        .c_re     (coef_t5[35:24]),
        .c_im     (coef_t5[47:36]),
        .x_re     (hist_t5[22:0]),
        .x_im     (hist_t5[45:23]),
        .base_re  ({a_re, 10'd0, 14'h3fff}),
        .base_im  ({a_im, 10'd0, 14'h3fff}),
        .sum_re   (pre_sum_re),
        .carry_re (pre_carry_re),
        .sum_im   (pre_sum_im),
        .carry_im (pre_carry_im)
    );

    reg [28:0] sum_t6_re;
    reg [28:0] carry_t6_re;
    reg [28:0] sum_t6_im;
    reg [28:0] carry_t6_im;
    reg [23:0] c1_t6;
    reg [11:0] g_t6;
    reg [2:0]  m_t6;

    always @(posedge clk) begin
        sum_t6_re <= pre_sum_re;
        carry_t6_re <= pre_carry_re;
        sum_t6_im <= pre_sum_im;
        carry_t6_im <= pre_carry_im;
        c1_t6 <= coef_t5[23:0];
        g_t6 <= coef_t5[59:48];
        m_t6 <= m_t5;
    end

    // ========================================================================
    // v, six cycles after the turn
    // ========================================================================

    // The carry word's two low bits are always zero, so the adder starts at
    // bit 2. Bits 2 to 13 only carry into v.
    wire [14:0] v_re;
    wire [14:0] v_im;

    thp_prefix_adder #(
        .WIDTH (27),
        .LOW   (12)
    ) u_v_sum_re (
        .a   (sum_t6_re[28:2]),
        .b   (carry_t6_re[28:2]),
        .sum (v_re)
    );

    thp_prefix_adder #(
        .WIDTH (27),
        .LOW   (12)
    ) u_v_sum_im (
        .a   (sum_t6_im[28:2]),
        .b   (carry_t6_im[28:2]),
        .sum (v_im)
    );

    reg [14:0] loop_v_re;
    reg [14:0] loop_v_im;
    reg [23:0] loop_c1;
    reg [2:0]  loop_m;
    reg        loop_first;
    reg [11:0] g_t7;
    reg [11:0] g_t8;
    reg [11:0] g_t9;

    always @(posedge clk) begin
        loop_v_re <= v_re;
        loop_v_im <= v_im;
        loop_c1 <= c1_t6;
        loop_m <= m_t6;
        loop_first <= t6_first;
        g_t7 <= g_t6;
        g_t8 <= g_t7;
        g_t9 <= g_t8;
    end

    // ========================================================================
    // Tone loop, entered seven cycles after the turn
    // ========================================================================

    thp_engine_loop u_loop (
        .clk      (clk),
        .v_re     (loop_v_re),
        .v_im     (loop_v_im),
        .c1_re    (loop_c1[11:0]),
        .c1_im    (loop_c1[23:12]),
        .m        (loop_m),
        .first    (loop_first),
        .hin_u_re (below_u_re),
        .hin_u_im (below_u_im),
        .u_re     (u_re),
        .u_im     (u_im)
    );

    // ========================================================================
    // Gain, history and rounding
    // ========================================================================

    // The gain is applied in two 6-bit halves, added in the next cycle. |g u|
    // is below 2^26, so 27 bits hold y.
    wire signed [20:0] gain_low_re  = $signed({1'b0, g_t9[5:0]}) * $signed(u_re);
    wire signed [20:0] gain_low_im  = $signed({1'b0, g_t9[5:0]}) * $signed(u_im);
    wire signed [20:0] gain_high_re = $signed({1'b0, g_t9[11:6]}) * $signed(u_re);
    wire signed [20:0] gain_high_im = $signed({1'b0, g_t9[11:6]}) * $signed(u_im);

    reg [20:0] low_re;
    reg [20:0] low_im;
    reg [20:0] high_re;
    reg [20:0] high_im;

    always @(posedge clk) begin
        low_re <= gain_low_re;
        low_im <= gain_low_im;
        high_re <= gain_high_re;
        high_im <= gain_high_im;
    end

    wire [26:0] y_re = {{6{low_re[20]}}, low_re} + {high_re, 6'd0};
    wire [26:0] y_im = {{6{low_im[20]}}, low_im} + {high_im, 6'd0};

    always @(*) begin
        hist_wdata = {y_im[26:4], y_re[26:4]};
    end

    // o = (y + 2^11) >>> 12, which rounds on bit 11
    wire [15:0] o_re = {y_re[26], y_re[26:12]} + {15'd0, y_re[11]};
    wire [15:0] o_im = {y_im[26], y_im[26:12]} + {15'd0, y_im[11]};

    // Tone 2j left the gain stage two cycles before tone 2j+1.
    reg [31:0] tone_word_1;
    reg [31:0] tone_word_2;

    always @(posedge clk) begin
        tone_word_1 <= {o_im, o_re};
        tone_word_2 <= tone_word_1;
    end

    always @(posedge clk) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= t10_data & t10_tone[0];
        res_parity <= rec[10][REC_CTX];
        res_pair <= t10_tone[4:1];
        res_data <= {o_im, o_re, tone_word_2};
    end

    // ========================================================================
    // Activity
    // ========================================================================

    reg content_turns;
    integer look;

    always @(*) begin
        content_turns = 1'b0;
        for (look = 1; look <= 10; look = look + 1) begin
            if (rec[look][REC_VALID] && rec[look][REC_KIND +: 2] != KIND_EMPTY)
                content_turns = 1'b1;
        end
        for (look = 0; look < 2; look = look + 1) begin
            if (ctx_run[look] && ctx_kind[look] != KIND_EMPTY)
                content_turns = 1'b1;
        end
    end

    assign busy = queue_busy | content_turns;

    // ========================================================================
    // Checks
    // ========================================================================

    // Checks start once this unit has seen its reset. The 16-bit pattern keeps
    // a random power-up state from passing for a reset in simulation.
    reg [15:0] checks_armed;

    always @(posedge clk) begin
        if (rst)
            checks_armed <= 16'hA5C3;
    end

    wire checks_on = ~rst & (checks_armed == 16'hA5C3);

    always @(posedge clk) begin
        if (checks_on) begin
            assert (issue != 2'b11);
            assert (!(token_valid && ctx_run[ctx_next] && !(issue[ctx_next] && ctx_tone[ctx_next] == 5'd29)));
        end
    end

endmodule
