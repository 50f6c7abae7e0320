// ============================================================================
// thp_realign.v : realignment buffer and IFFT read-out
// ============================================================================

module thp_realign (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         grid_start,
    input  wire         grid_parity,
    input  wire [1:0]   grid_kind,

    input  wire [3:0]   res_valid,
    input  wire [3:0]   res_engine,
    input  wire [3:0]   res_parity,
    input  wire [15:0]  res_pair,
    input  wire [255:0] res_data,

    output reg          ifft_valid,
    output reg          ifft_first,
    output reg  [255:0] ifft_data,
    output reg          busy,

    input  wire         bist_mode,
    input  wire         bist_read,
    input  wire         bist_write,
    input  wire [7:0]   bist_addr,
    input  wire         bist_bg,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire [7:0]   bist_error
);

// ----------------------------------------------------------------------------
// Regions
// ----------------------------------------------------------------------------

localparam [1:0] KIND_DATA = 2'd1;
localparam [2:0] TAIL      = 3'd7;

// Positions per region (8 S_e) and first bank row (B_e), engine 0 lowest
localparam [63:0] REGION_SIZE = {8'd24, 8'd56, 8'd88, 8'd112, 8'd144, 8'd176, 8'd200, 8'd232};
localparam [55:0] FIRST_ROW   = {7'd0, 7'd119, 7'd108, 7'd94, 7'd76, 7'd54, 7'd29, 7'd0};

function automatic [7:0] region_size;
    input [2:0] engine;
    region_size = REGION_SIZE[8*engine +: 8];
endfunction

function automatic [6:0] first_row;
    input [2:0] engine;
    first_row = FIRST_ROW[7*engine +: 7];
endfunction

// Position of a slot's first pair advances by 15 per slot, so by 30 mod 8 S_e
// between two slots of one parity.
function automatic [7:0] slot_pair_step;
    input [2:0] engine;
    slot_pair_step = (engine == TAIL) ? 8'd6 : 8'd30;
endfunction

function automatic [7:0] next_slot_base;
    input [7:0] base;
    input [2:0] engine;
    reg   [8:0] next;
    reg   [8:0] wrap;
    begin
        next = {1'b0, base} + {1'b0, slot_pair_step(engine)};
        wrap = next - {1'b0, region_size(engine)};
        next_slot_base = wrap[8] ? next[7:0] : wrap[7:0];
    end
endfunction

// The write schedule runs from the start of slot 0, so it passes the end of
// e+1 slots of each parity before slot 0 or 1 reaches engine e. The reset
// value of the base counts them back.
function automatic integer write_base_reset;
    input [2:0] engine;
    input       parity;
    integer     size;
    begin
        size = {24'd0, region_size(engine)};
        write_base_reset = (15 * {31'd0, parity} + 20 * size
                           - ({29'd0, engine} + 1) * {24'd0, slot_pair_step(engine)}) % size;
    end
endfunction

// Reads start at slot -16 (cycle 0 is beat 0 of slot -16).
function automatic integer read_base_reset;
    input [2:0] engine;
    integer     size;
    begin
        size = {24'd0, region_size(engine)};
        read_base_reset = (20 * size - 240) % size;
    end
endfunction

// ----------------------------------------------------------------------------
// Check arming
// ----------------------------------------------------------------------------

// Checks start once this unit has seen its reset. The 16-bit pattern keeps
// a random power-up state from passing for a reset in simulation.
reg [15:0] checks_armed;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 16'hA5C3;
end

wire checks_on = ~rst & (checks_armed == 16'hA5C3);

// ----------------------------------------------------------------------------
// Grid phase
// ----------------------------------------------------------------------------

// The distributor may start the grid a few cycles after reset, so every
// counter of the unit holds its reset value until the first slot start and
// runs from there. Cycle 0 below is the start of slot 0. The grid phase is
// the cycle modulo 60, slot 2m starting at phase 0 and slot 2m+1 at 31.
reg       grid_started;
reg [5:0] grid_phase;
wire      grid_run = grid_started | grid_start;

always @(posedge clk) begin
    if (rst) begin
        grid_started <= 1'b0;
        grid_phase <= 6'd0;
    end
    else if (grid_run) begin
        grid_started <= 1'b1;
        grid_phase <= (grid_phase == 6'd59) ? 6'd0 : grid_phase + 6'd1;
    end
end

wire phase_even_start = grid_run & (grid_phase == 6'd0);
wire phase_odd_start  = grid_run & (grid_phase == 6'd31);

always @(posedge clk) begin
    if (checks_on & grid_started) begin
        assert (grid_start == (phase_even_start | phase_odd_start));
    end
    if (checks_on & grid_start) begin
        assert (grid_parity == phase_odd_start);
    end
end

// ----------------------------------------------------------------------------
// Slot kinds
// ----------------------------------------------------------------------------

// One flag per slot, set at the slot start for a data slot and cleared after
// its last beat is read. Slot n starts before cycle 30 n + 2 and its read-out
// ends by 30 n + 509, so 32 flags never overlap.
reg [31:0] slot_is_data;
reg [4:0]  grid_slot;
reg [4:0]  read_slot;
reg [4:0]  read_beat;

wire read_slot_data = slot_is_data[read_slot];
wire read_slot_end  = (read_beat == 5'd29);

always @(posedge clk) begin
    if (rst) begin
        grid_slot <= 5'd0;
    end
    else if (grid_start) begin
        grid_slot <= grid_slot + 5'd1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        slot_is_data <= 32'd0;
    end
    else begin
        if (grid_run & read_slot_end) begin
            slot_is_data[read_slot] <= 1'b0;
        end
        if (grid_start) begin
            slot_is_data[grid_slot] <= (grid_kind == KIND_DATA);
        end
    end
end

// ----------------------------------------------------------------------------
// Write schedule
// ----------------------------------------------------------------------------

// Engine e writes pair j of slot n in cycle G(n) + 62 e + 4 j + 17. Each
// slice has exactly one engine turn per cycle on its result bus, so the bank
// and row of every write are known from the grid phase four cycles ahead.
// The slice's pair tags are only checked against this schedule.

// Turn of the slice's even engine at x = (W - 4 s - 17) mod 60, as
// {odd engine, parity, pair}. With x = 4a + r, the even engine has r = 0
// (slot 2m) and r = 3 (slot 2m+1), the odd engine the other two.
function automatic [5:0] write_turn;
    input [5:0] x;
    reg   [3:0] a;
    begin
        a = x[5:2];
        case (x[1:0])
            2'd0:    write_turn = {2'b00, a};
            2'd3:    write_turn = {2'b01, (a >= 4'd7) ? a - 4'd7 : a + 4'd8};
            2'd2:    write_turn = {2'b10, a};
            default: write_turn = {2'b11, (a >= 4'd8) ? a - 4'd8 : a + 4'd7};
        endcase
    end
endfunction

// Per slice, stage C (cycle W-1) results
wire [2:0]  slice_bank [0:3];
wire [6:0]  slice_row  [0:3];
wire [3:0]  slice_tail;

genvar slice;
generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_write
        localparam integer EVEN_INDEX  = 2 * slice;
        localparam integer ODD_INDEX   = 2 * slice + 1;
        localparam integer TURN_INDEX  = 47 - 4 * slice;
        localparam [2:0]   EVEN        = EVEN_INDEX[2:0];
        localparam [2:0]   ODD         = ODD_INDEX[2:0];
        localparam [5:0]   TURN_OFFSET = TURN_INDEX[5:0];
        localparam integer EVEN_BASE_0 = write_base_reset(EVEN, 1'b0);
        localparam integer EVEN_BASE_1 = write_base_reset(EVEN, 1'b1);
        localparam integer ODD_BASE_0  = write_base_reset(ODD, 1'b0);
        localparam integer ODD_BASE_1  = write_base_reset(ODD, 1'b1);

        // Stage 0, cycle W-4: turn decode
        wire [6:0] turn_sum   = {1'b0, grid_phase} + {1'b0, TURN_OFFSET};
        wire [5:0] turn_phase = (turn_sum >= 7'd60) ? turn_sum[5:0] - 6'd60 : turn_sum[5:0];
        wire [5:0] turn       = write_turn(turn_phase);

        reg        turn_odd;
        reg        turn_parity;
        reg [3:0]  turn_pair;
        reg [3:0]  turn_end;

        always @(posedge clk) begin
            if (rst) begin
                turn_end <= 4'd0;
            end
            else begin
                turn_end[0] <= grid_run & (turn[5:4] == 2'b00) & (turn[3:0] == 4'd14);
                turn_end[1] <= grid_run & (turn[5:4] == 2'b01) & (turn[3:0] == 4'd14);
                turn_end[2] <= grid_run & (turn[5:4] == 2'b10) & (turn[3:0] == 4'd14);
                turn_end[3] <= grid_run & (turn[5:4] == 2'b11) & (turn[3:0] == 4'd14);
            end
            turn_odd <= turn[5];
            turn_parity <= turn[4];
            turn_pair <= turn[3:0];
        end

        // Stage A, cycle W-3: slot base plus pair. Each base steps by itself
        // after pair 14 of its engine and parity.
        reg  [7:0] base_even [0:1];
        reg  [7:0] base_odd  [0:1];

        wire [7:0] base = turn_odd ? base_odd[turn_parity] : base_even[turn_parity];

        always @(posedge clk) begin
            if (rst) begin
                base_even[0] <= EVEN_BASE_0[7:0];
                base_even[1] <= EVEN_BASE_1[7:0];
                base_odd[0] <= ODD_BASE_0[7:0];
                base_odd[1] <= ODD_BASE_1[7:0];
            end
            else begin
                if (turn_end[0]) begin
                    base_even[0] <= next_slot_base(base_even[0], EVEN);
                end
                if (turn_end[1]) begin
                    base_even[1] <= next_slot_base(base_even[1], EVEN);
                end
                if (turn_end[2]) begin
                    base_odd[0] <= next_slot_base(base_odd[0], ODD);
                end
                if (turn_end[3]) begin
                    base_odd[1] <= next_slot_base(base_odd[1], ODD);
                end
            end
        end

        reg [7:0] position_sum;
        reg       sum_odd;
        reg       sum_parity;
        reg [3:0] sum_pair;

        always @(posedge clk) begin
            position_sum <= base + {4'd0, turn_pair};
            sum_odd <= turn_odd;
            sum_parity <= turn_parity;
            sum_pair <= turn_pair;
        end

        // Stage B, cycle W-2: position, bank and row
        wire [2:0] engine      = sum_odd ? ODD : EVEN;
        wire [8:0] wrap_sum    = {1'b0, position_sum} - {1'b0, region_size(engine)};
        wire [7:0] position    = wrap_sum[8] ? position_sum : wrap_sum[7:0];

        reg [2:0] write_bank;
        reg [6:0] write_row;
        reg       write_tail;
        reg       write_odd;
        reg       write_parity;
        reg [3:0] write_pair;

        always @(posedge clk) begin
            write_bank <= position[2:0];
            write_row <= first_row(engine) + {2'd0, position[7:3]};
            write_tail <= (engine == TAIL);
            write_odd <= sum_odd;
            write_parity <= sum_parity;
            write_pair <= sum_pair;
        end

        assign slice_bank[slice] = write_bank;
        assign slice_row[slice]  = write_row;
        assign slice_tail[slice] = write_tail;

        // The slice's tags must match the grid's turn.
        always @(posedge clk) begin
            if (checks_on & res_valid[slice]) begin
                assert (res_engine[slice] == write_odd);
                assert (res_parity[slice] == write_parity);
                assert (res_pair[4*slice +: 4] == write_pair);
            end
        end
    end
endgenerate

// ----------------------------------------------------------------------------
// Read schedule
// ----------------------------------------------------------------------------

// Beat b of slot n is read in cycle R = 30 n + b + 480. The counters run
// four cycles ahead of R. Beat b carries pairs 4b to 4b+3 of the symbol,
// global pair g being pair g mod 15 of engine g div 15.

always @(posedge clk) begin
    if (rst) begin
        read_beat <= 5'd4;
        read_slot <= 5'd16;
    end
    else if (grid_run & read_slot_end) begin
        read_beat <= 5'd0;
        read_slot <= read_slot + 5'd1;
    end
    else if (grid_run) begin
        read_beat <= read_beat + 5'd1;
    end
end

// Position of pair 0 of the slot being read, per engine. It steps after
// beat 29 has passed stage R-3.
wire [7:0] read_base [0:7];
reg        read_base_step;

always @(posedge clk) begin
    if (rst) begin
        read_base_step <= 1'b0;
    end
    else begin
        read_base_step <= grid_run & read_slot_end;
    end
end

genvar engine_index;
generate
    for (engine_index = 0; engine_index < 8; engine_index = engine_index + 1) begin : g_read_base
        localparam [2:0]   ENGINE = engine_index;
        localparam integer RESET  = read_base_reset(ENGINE);
        localparam [7:0]   SIZE   = region_size(ENGINE);

        reg  [7:0] base;
        wire [8:0] next_base = {1'b0, base} + 9'd15;
        wire [8:0] wrap_base = next_base - {1'b0, SIZE};

        always @(posedge clk) begin
            if (rst) begin
                base <= RESET[7:0];
            end
            else if (read_base_step) begin
                base <= wrap_base[8] ? next_base[7:0] : wrap_base[7:0];
            end
        end

        assign read_base[engine_index] = base;
    end
endgenerate

// Slot flags along the read pipeline, cycles R-3 to R+1
reg read_data_3;
reg read_data_2;
reg read_data_1;
reg read_data_0;
reg read_data_late;
reg read_first_3;
reg read_first_2;
reg read_first_1;
reg read_first_0;
reg read_first_late;

always @(posedge clk) begin
    if (rst) begin
        read_data_3 <= 1'b0;
        read_data_2 <= 1'b0;
        read_data_1 <= 1'b0;
        read_data_0 <= 1'b0;
        read_data_late <= 1'b0;
    end
    else begin
        read_data_3 <= read_slot_data;
        read_data_2 <= read_data_3;
        read_data_1 <= read_data_2;
        read_data_0 <= read_data_1;
        read_data_late <= read_data_0;
    end
    read_first_3 <= (read_beat == 5'd0);
    read_first_2 <= read_first_3;
    read_first_1 <= read_first_2;
    read_first_0 <= read_first_1;
    read_first_late <= read_first_0;
end

// Per lane: stage R-4 engine and pair, stage R-3 base plus pair, stage R-2
// bank and row
wire [2:0] lane_bank [0:3];
wire [6:0] lane_row  [0:3];
wire [3:0] lane_tail;

genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_read
        wire [6:0] pair_index = {read_beat, 2'd0} + lane;
        wire [2:0] engine     = (pair_index >= 7'd105) ? 3'd7
                              : (pair_index >= 7'd90)  ? 3'd6
                              : (pair_index >= 7'd75)  ? 3'd5
                              : (pair_index >= 7'd60)  ? 3'd4
                              : (pair_index >= 7'd45)  ? 3'd3
                              : (pair_index >= 7'd30)  ? 3'd2
                              : (pair_index >= 7'd15)  ? 3'd1
                              : 3'd0;
        // The pair is g - 15e, which is g + e modulo 16.
        wire [3:0] pair = pair_index[3:0] + {1'b0, engine};

        reg [2:0] lane_engine;
        reg [3:0] lane_pair;

        always @(posedge clk) begin
            lane_engine <= engine;
            lane_pair <= pair;
        end

        reg [7:0] position_sum;
        reg [7:0] sum_size;
        reg [6:0] sum_first_row;
        reg       sum_tail;

        always @(posedge clk) begin
            position_sum <= read_base[lane_engine] + {4'd0, lane_pair};
            sum_size <= region_size(lane_engine);
            sum_first_row <= first_row(lane_engine);
            sum_tail <= (lane_engine == TAIL);
        end

        wire [8:0] wrap_sum = {1'b0, position_sum} - {1'b0, sum_size};
        wire [7:0] position = wrap_sum[8] ? position_sum : wrap_sum[7:0];

        reg [2:0] read_lane_bank;
        reg [6:0] read_lane_row;
        reg       read_lane_tail;

        always @(posedge clk) begin
            read_lane_bank <= position[2:0];
            read_lane_row <= sum_first_row + {2'd0, position[7:3]};
            read_lane_tail <= sum_tail;
        end

        assign lane_bank[lane] = read_lane_bank;
        assign lane_row[lane]  = read_lane_row;
        assign lane_tail[lane] = read_lane_tail;
    end
endgenerate

// Bank of each lane, cycle R, and as a one-hot select in cycle R+1
reg [2:0] data_bank [0:3];
reg [7:0] lane_pick [0:3];

always @(posedge clk) begin
    data_bank[0] <= lane_bank[0];
    data_bank[1] <= lane_bank[1];
    data_bank[2] <= lane_bank[2];
    data_bank[3] <= lane_bank[3];
    lane_pick[0] <= 8'd1 << data_bank[0];
    lane_pick[1] <= 8'd1 << data_bank[1];
    lane_pick[2] <= 8'd1 << data_bank[2];
    lane_pick[3] <= 8'd1 << data_bank[3];
end

// ----------------------------------------------------------------------------
// Banks
// ----------------------------------------------------------------------------

wire [511:0] column_data;

genvar bank;
generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
        localparam [2:0] BANK = bank;

        // Stage C, cycle W-1: result buses steered to the bank
        wire [3:0]  write_select;
        wire [63:0] steer_data;
        wire [6:0]  steer_row;
        wire        steer_tail;

        assign write_select[0] = res_valid[0] & (slice_bank[0] == BANK);
        assign write_select[1] = res_valid[1] & (slice_bank[1] == BANK);
        assign write_select[2] = res_valid[2] & (slice_bank[2] == BANK);
        assign write_select[3] = res_valid[3] & (slice_bank[3] == BANK);

        assign steer_data = ({64{write_select[0]}} & res_data[63:0])
                          | ({64{write_select[1]}} & res_data[127:64])
                          | ({64{write_select[2]}} & res_data[191:128])
                          | ({64{write_select[3]}} & res_data[255:192]);
        assign steer_row  = ({7{write_select[0]}} & slice_row[0])
                          | ({7{write_select[1]}} & slice_row[1])
                          | ({7{write_select[2]}} & slice_row[2])
                          | ({7{write_select[3]}} & slice_row[3]);
        assign steer_tail = |(write_select & slice_tail);

        // No two pairs may meet on one bank.
        always @(posedge clk) begin
            if (checks_on) begin
                assert ((write_select & (write_select - 4'd1)) == 4'd0);
            end
        end

        reg        write_enable;
        reg [63:0] write_data;
        reg [6:0]  write_row;
        reg        write_tail;
        reg [2:0]  tail_load;

        always @(posedge clk) begin
            if (rst) begin
                write_enable <= 1'b0;
                tail_load <= 3'd0;
            end
            else begin
                write_enable <= |write_select;
                tail_load[0] <= steer_tail & (steer_row[1:0] == 2'd0);
                tail_load[1] <= steer_tail & (steer_row[1:0] == 2'd1);
                tail_load[2] <= steer_tail & (steer_row[1:0] == 2'd2);
            end
            write_data <= steer_data;
            write_row <= steer_row;
            write_tail <= steer_tail;
        end

        // Stage R-1: lanes steered to the bank
        wire [3:0] read_select;
        wire [6:0] lane_select_row;
        wire       lane_select_tail;

        assign read_select[0] = (lane_bank[0] == BANK);
        assign read_select[1] = (lane_bank[1] == BANK);
        assign read_select[2] = (lane_bank[2] == BANK);
        assign read_select[3] = (lane_bank[3] == BANK);

        assign lane_select_row  = ({7{read_select[0]}} & lane_row[0])
                                | ({7{read_select[1]}} & lane_row[1])
                                | ({7{read_select[2]}} & lane_row[2])
                                | ({7{read_select[3]}} & lane_row[3]);
        assign lane_select_tail = |(read_select & lane_tail);

        // The four pairs of a beat lie in four banks.
        always @(posedge clk) begin
            if (checks_on & read_data_1) begin
                assert ((read_select & (read_select - 4'd1)) == 4'd0);
            end
        end

        reg       read_enable;
        reg [6:0] read_row;
        reg       read_tail;
        reg [3:0] column_pick;

        always @(posedge clk) begin
            if (rst) begin
                read_enable <= 1'b0;
            end
            else begin
                read_enable <= read_data_1 & (|read_select) & ~lane_select_tail;
            end
            read_row <= lane_select_row;
            read_tail <= lane_select_tail;
            column_pick[0] <= read_tail & (read_row[1:0] == 2'd0);
            column_pick[1] <= read_tail & (read_row[1:0] == 2'd1);
            column_pick[2] <= read_tail & (read_row[1:0] == 2'd2);
            column_pick[3] <= ~read_tail;
        end

        // Local copy of the BIST bus beside each bank. The controller sits
        // in the west region, and the bus crossed the die into the banks'
        // address multiplexers in the same cycle. Every bus signal takes the
        // same register, so the March sequence reaches the bank unchanged
        // one cycle later, and the controller's done is delayed to match.
        reg       bank_bist_mode;
        reg       bank_bist_read;
        reg       bank_bist_write;
        reg [7:0] bank_bist_addr;
        reg       bank_bist_bg;
        reg       bank_bist_check;
        reg       bank_bist_expect;

        (* keep *)
        always @(posedge clk) begin
            bank_bist_mode <= bist_mode;
            bank_bist_read <= bist_read;
            bank_bist_write <= bist_write;
            bank_bist_addr <= bist_addr;
            bank_bist_bg <= bist_bg;
            bank_bist_check <= bist_check;
            bank_bist_expect <= bist_expect;
        end

        wire [63:0] bank_data;

        thp_sram_2p_128x64 u_bank (
            .clk         (clk),
            .ren         (read_enable),
            .raddr       (read_row),
            .rdata       (bank_data),
            .wen         (write_enable & ~write_tail),
            .waddr       (write_row),
            .wdata       (write_data),
            .bist_mode   (bank_bist_mode),
            .bist_read   (bank_bist_read),
            .bist_write  (bank_bist_write),
            .bist_addr   (bank_bist_addr),
            .bist_bg     (bank_bist_bg),
            .bist_check  (bank_bist_check),
            .bist_expect (bank_bist_expect),
            .bist_error  (bist_error[bank])
        );

        // Region 7 column: entry r holds position 8 r + k, as row r of bank k
        // would. It is read in cycle R+1, after the bank read, because no
        // position of region 7 is rewritten within four cycles of its read.
        // Each entry has its own clock gate, which replaces a hold
        // multiplexer on every bit. Its test enable is scan_en, so in capture
        // the entry loads only when the function loads it.
        wire [63:0] tail_store [0:2];

        genvar entry;
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_tail
            wire       tail_clock;
            reg [63:0] value;

            thp_clock_gate u_gate (
                .clk         (clk),
                .enable      (tail_load[entry]),
                .test_enable (scan_en),
                .gclk        (tail_clock)
            );

            always @(posedge tail_clock) begin
                value <= write_data;
            end

            assign tail_store[entry] = value;
        end

        assign column_data[64*bank +: 64] = ({64{column_pick[0]}} & tail_store[0])
                                          | ({64{column_pick[1]}} & tail_store[1])
                                          | ({64{column_pick[2]}} & tail_store[2])
                                          | ({64{column_pick[3]}} & bank_data);
    end
endgenerate

// ----------------------------------------------------------------------------
// Read-out
// ----------------------------------------------------------------------------

// Stage R+1: lane crossbar, an AND-OR of the eight columns under a one-hot
// select
function automatic [63:0] lane_data;
    input [7:0]   pick;
    input [511:0] columns;
    integer       column;
    begin
        lane_data = 64'd0;
        for (column = 0; column < 8; column = column + 1) begin
            lane_data = lane_data | ({64{pick[column]}} & columns[64*column +: 64]);
        end
    end
endfunction

wire [255:0] beat_data;

assign beat_data[63:0]    = lane_data(lane_pick[0], column_data);
assign beat_data[127:64]  = lane_data(lane_pick[1], column_data);
assign beat_data[191:128] = lane_data(lane_pick[2], column_data);
assign beat_data[255:192] = lane_data(lane_pick[3], column_data);

always @(posedge clk) begin
    if (rst) begin
        ifft_valid <= 1'b0;
        ifft_first <= 1'b0;
        ifft_data <= 256'd0;
    end
    else begin
        ifft_valid <= read_data_late;
        ifft_first <= read_data_late & read_first_late;
        ifft_data <= read_data_late ? beat_data : 256'd0;
    end
end

// ----------------------------------------------------------------------------
// Busy
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (rst) begin
        busy <= 1'b0;
    end
    else begin
        busy <= (|slot_is_data) | read_data_3 | read_data_2 | read_data_1 | read_data_0 | read_data_late | ifft_valid;
    end
end

endmodule
