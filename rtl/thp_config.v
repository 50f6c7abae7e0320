// ============================================================================
// thp_config.v : packet decode, active profile and error flags
// ============================================================================

module thp_config (
    input  wire        clk,
    input  wire        rst,

    // received word from the ingress unit
    input  wire        word_valid,
    input  wire [3:0]  word_opcode,
    input  wire [1:0]  word_profile,
    input  wire [29:0] word_mask,
    input  wire        word_empty,
    input  wire        word_cfg,
    input  wire        word_first,
    input  wire        word_last,

    // store request to the word queue
    output wire        store,
    output wire        store_head,
    output wire [1:0]  store_kind,
    output wire [1:0]  store_profile,
    output wire        store_last,

    // data packet length fault from the distributor
    input  wire        frame_fault,

    output reg  [1:0]  active_profile,
    output reg         framing_error,
    output reg         config_error
);

// ============================================================================
// Codes
// ============================================================================

localparam [1:0] KIND_DATA  = 2'd0;
localparam [1:0] KIND_COEF  = 2'd1;
localparam [1:0] KIND_TABLE = 2'd2;

localparam [3:0] OPCODE_COEF   = 4'd1;
localparam [3:0] OPCODE_TABLE  = 4'd2;
localparam [3:0] OPCODE_SWITCH = 4'd3;

localparam [2:0] STATE_IDLE  = 3'd0;
localparam [2:0] STATE_DATA  = 3'd1;
localparam [2:0] STATE_BODY  = 3'd2;
localparam [2:0] STATE_EXTRA = 3'd3;
localparam [2:0] STATE_DROP  = 3'd4;

reg [2:0] state;

// header fields
wire [3:0]  opcode  = word_opcode;
wire [1:0]  profile = word_profile;
wire [29:0] mask    = word_mask;

// ============================================================================
// Packet decode
// ============================================================================

wire header      = word_valid & word_first & word_cfg;
wire data_head   = word_valid & word_first & ~word_cfg;
wire follower    = word_valid & ~word_first;
wire is_write    = (opcode == OPCODE_COEF) | (opcode == OPCODE_TABLE);
wire is_switch   = opcode == OPCODE_SWITCH;
wire to_active   = profile == active_profile;
wire write_taken = header & is_write & ~to_active;
wire rejected    = header & ~is_switch & ~(is_write & ~to_active);
wire body_word   = follower & (state == STATE_BODY);
wire data_word   = follower & (state == STATE_DATA);

// The mask bits of the body words due after the next one. The last body
// word is then known straight from a register.
reg  [29:0] remaining_rest;

// Clears the lowest set bit. The search runs in two halves of 15 bits, so
// the prefix OR stays short even where synthesis builds it as a chain.
function [29:0] drop_lowest;
    input [29:0] bits;
    reg   [14:0] low_below;
    reg   [14:0] high_below;
    integer      shift;
    begin
        low_below  = {bits[13:0], 1'b0};
        high_below = {bits[28:15], 1'b0};
        for (shift = 1; shift < 15; shift = shift * 2) begin
            low_below  = low_below | (low_below << shift);
            high_below = high_below | (high_below << shift);
        end
        if (bits[14:0] != 15'd0)
            drop_lowest = {bits[29:15], bits[14:0] & low_below};
        else
            drop_lowest = {bits[29:15] & high_below, bits[14:0]};
    end
endfunction

wire final_body = remaining_rest == 30'd0;

// A write with an empty mask is complete at its header, so its header
// entry carries the last mark.
assign store         = data_head | write_taken | data_word | body_word;
assign store_head    = word_first;
assign store_kind    = ~word_cfg ? KIND_DATA : (opcode == OPCODE_COEF) ? KIND_COEF : KIND_TABLE;
assign store_profile = word_cfg ? profile : active_profile;
assign store_last    = word_last | (word_first & word_cfg & word_empty) | (body_word & final_body);

// length faults of configuration packets
wire short_header = write_taken & word_last & ~word_empty;
wire short_body   = body_word & word_last & ~final_body;
wire extra_word   = follower & (state == STATE_EXTRA);

// ============================================================================
// Packet state
// ============================================================================

always @(posedge clk) begin
    if (rst) begin
        state          <= STATE_IDLE;
        remaining_rest <= 30'd0;
    end else if (word_valid) begin
        if (word_first) begin
            if (word_last)
                state <= STATE_IDLE;
            else if (~word_cfg)
                state <= STATE_DATA;
            else if (write_taken)
                state <= word_empty ? STATE_EXTRA : STATE_BODY;
            else if (is_switch)
                state <= STATE_EXTRA;
            else
                state <= STATE_DROP;
            remaining_rest <= drop_lowest(mask);
        end else if (word_last) begin
            state <= STATE_IDLE;
        end else if (body_word) begin
            if (final_body)
                state <= STATE_EXTRA;
            remaining_rest <= drop_lowest(remaining_rest);
        end
    end
end

// ============================================================================
// Profile and errors
// ============================================================================

always @(posedge clk) begin
    if (rst) begin
        active_profile <= 2'd0;
        framing_error  <= 1'b0;
        config_error   <= 1'b0;
    end else begin
        if (header & is_switch)
            active_profile <= profile;
        if (frame_fault | short_header | short_body | extra_word)
            framing_error <= 1'b1;
        if (rejected)
            config_error <= 1'b1;
    end
end

endmodule
