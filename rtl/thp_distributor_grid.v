// ============================================================================
// thp_distributor_grid.v : slot grid, admission and slot tokens
// ============================================================================

module thp_distributor_grid (
    input  wire       clk,
    input  wire       rst,

    // a symbol or coefficient write has issued its first item
    input  wire       reserve,

    // that last item enters the ingress bus register
    input  wire       done,
    input  wire       done_config,
    input  wire [1:0] done_profile,

    output wire       slots_full,
    output wire       slots_empty,

    // the slot after the last reserved unit's slot is not yet decided
    output wire       tail_busy,

    // slot token to slice 0, one cycle ahead of the slot start
    output reg        tok_valid,
    output reg  [1:0] tok_kind,
    output reg  [1:0] tok_profile,

    // slot start, to the realignment unit
    output reg        grid_start,
    output reg        grid_parity,
    output reg  [1:0] grid_kind
);

localparam [1:0] SLOT_EMPTY  = 2'd0;
localparam [1:0] SLOT_DATA   = 2'd1;
localparam [1:0] SLOT_CONFIG = 2'd2;

// ============================================================================
// Grid phase
// ============================================================================

// The phase counts the 60-cycle slot pair. A slot is decided two cycles
// before it starts, at phase 0 for even slots and 31 for odd ones, so the
// first slot starts in the second cycle after reset.
reg  [5:0] phase;
wire       decide = (phase == 6'd0) | (phase == 6'd31);

always @(posedge clk) begin
    if (rst)
        phase <= 6'd0;
    else if (phase == 6'd59)
        phase <= 6'd0;
    else
        phase <= phase + 6'd1;
end

// ============================================================================
// Arrival delay
// ============================================================================

// An item in the bus register in cycle d is at the slices in d+1. Its unit
// may take slot n once 30n is d+9 or later. The slot is decided at G(n)-2,
// so a unit is eligible from d+7 for an even slot and from d+8 for an odd
// one, whose start lies one cycle past 30n.
localparam DELAY = 7;

reg [DELAY-1:0]   delay_valid;
reg [DELAY-1:0]   delay_config;
reg [2*DELAY-1:0] delay_profile;

always @(posedge clk) begin
    if (rst)
        delay_valid <= {DELAY{1'b0}};
    else
        delay_valid <= {delay_valid[DELAY-2:0], done};
end

always @(posedge clk) begin
    delay_config  <= {delay_config[DELAY-2:0], done_config};
    delay_profile <= {delay_profile[2*DELAY-3:0], done_profile};
end

// ============================================================================
// Eligible units
// ============================================================================

reg       ready_config  [0:3];
reg [1:0] ready_profile [0:3];
reg [2:0] ready_write;
reg [2:0] ready_read;
reg [2:0] reserved;

reg  arrived;

wire       arrive   = delay_valid[DELAY-1];
wire [2:0] waiting  = ready_write - ready_read;
wire       eligible = (waiting > 3'd1) | ((waiting == 3'd1) & ~(arrived & phase[0]));
wire       admit    = decide & eligible;

always @(posedge clk) begin
    if (arrive) begin
        ready_config[ready_write[1:0]]  <= delay_config[DELAY-1];
        ready_profile[ready_write[1:0]] <= delay_profile[2*DELAY-1:2*DELAY-2];
    end
end

always @(posedge clk) begin
    if (rst) begin
        ready_write <= 3'd0;
        ready_read  <= 3'd0;
        reserved    <= 3'd0;
        arrived     <= 1'b0;
    end else begin
        arrived <= arrive;
        if (arrive)
            ready_write <= ready_write + 3'd1;
        if (admit)
            ready_read <= ready_read + 3'd1;
        reserved <= reserved + {2'd0, reserve} - {2'd0, admit};
    end
end

assign slots_full  = reserved[2];
assign slots_empty = reserved == 3'd0;

// ============================================================================
// Tail of the last reserved unit
// ============================================================================

localparam [1:0] TAIL_CLEAR    = 2'd0;
localparam [1:0] TAIL_RESERVED = 2'd1;
localparam [1:0] TAIL_ADMITTED = 2'd2;

reg [1:0] tail_state;

always @(posedge clk) begin
    if (rst)
        tail_state <= TAIL_CLEAR;
    else if (reserve)
        tail_state <= TAIL_RESERVED;
    else if (admit & (reserved == 3'd1))
        tail_state <= TAIL_ADMITTED;
    else if (decide & (tail_state == TAIL_ADMITTED))
        tail_state <= TAIL_CLEAR;
end

assign tail_busy = tail_state != TAIL_CLEAR;

// ============================================================================
// Slot tokens
// ============================================================================

reg tok_parity;

always @(posedge clk) begin
    if (rst) begin
        tok_valid   <= 1'b0;
        tok_kind    <= SLOT_EMPTY;
        tok_profile <= 2'd0;
        tok_parity  <= 1'b0;
        grid_start  <= 1'b0;
        grid_parity <= 1'b0;
        grid_kind   <= SLOT_EMPTY;
    end else begin
        tok_valid   <= decide;
        tok_kind    <= ~admit ? SLOT_EMPTY : ready_config[ready_read[1:0]] ? SLOT_CONFIG : SLOT_DATA;
        tok_profile <= admit ? ready_profile[ready_read[1:0]] : 2'd0;
        if (decide)
            tok_parity <= phase[0];
        grid_start <= tok_valid;
        if (tok_valid) begin
            grid_parity <= tok_parity;
            grid_kind   <= tok_kind;
        end
    end
end

// Checks start once this unit has seen its reset. The 16-bit pattern keeps
// a random power-up state from passing for a reset in simulation.
reg [15:0] checks_armed;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 16'hA5C3;
end

wire checks_on = ~rst & (checks_armed == 16'hA5C3);

// grid checks
always @(posedge clk) begin
    if (checks_on) begin
        assert (!reserve || !slots_full);
        assert (!arrive || waiting < 3'd4 || admit);
        assert (reserved >= waiting);
    end
end

endmodule
