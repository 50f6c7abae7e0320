// ============================================================================
// thp_engine_queue.v : packed input queue and its two read streams
// ============================================================================

module thp_engine_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  index,

    // Ingress bus, registered at the slice edge
    input  wire        ing_valid,
    input  wire [1:0]  ing_cmd,
    input  wire [4:0]  ing_group,
    input  wire [2:0]  ing_engine,
    input  wire [63:0] ing_data,

    // Slot start, in the cycle of the start token
    input  wire        start,
    input  wire        start_ctx,
    input  wire [1:0]  own,
    input  wire [1:0]  start_kind,

    // Take, two cycles after the turn, announced one cycle ahead
    input  wire        next_take,
    input  wire        next_ctx,
    input  wire [1:0]  next_kind,
    input  wire [4:0]  next_tone,
    input  wire        take,
    input  wire        take_ctx,
    input  wire [1:0]  take_kind,
    input  wire [4:0]  take_tone,

    // Taken item, one cycle after the take
    output reg  [63:0] item,
    output reg         item_write,

    output reg         credit,
    output wire        busy,

    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_error
);

    localparam [1:0] KIND_DATA   = 2'd1;
    localparam [1:0] KIND_CONFIG = 2'd2;

    localparam [1:0] CMD_GROUP = 2'd0;
    localparam [1:0] CMD_MASK  = 2'd1;
    localparam [1:0] CMD_ROW   = 2'd2;

    // Byte i from the high row where the slot's rotation carries it over.
    function [63:0] merge_rows;
        input [63:0] low_row;
        input [63:0] high_row;
        input [2:0]  rot;
        integer      lane;
        begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (lane + {29'd0, rot} >= 8)
                    merge_rows[8*lane +: 8] = high_row[8*lane +: 8];
                else
                    merge_rows[8*lane +: 8] = low_row[8*lane +: 8];
            end
        end
    endfunction

    function [63:0] rotate_row;
        input [63:0] row;
        input [2:0]  rot;
        integer      lane;
        begin
            for (lane = 0; lane < 8; lane = lane + 1)
                rotate_row[8*lane +: 8] = row[8*((lane + {29'd0, rot}) % 8) +: 8];
        end
    endfunction

    function [4:0] popcount30;
        input [29:0] bits;
        integer      position;
        begin
            popcount30 = 5'd0;
            for (position = 0; position < 30; position = position + 1)
                popcount30 = popcount30 + {4'd0, bits[position]};
        end
    endfunction

    // ========================================================================
    // Ingress selection
    // ========================================================================

    // The engine owns tones 30e to 30e+29, so its lanes of a group are one
    // run. The run keeps its lanes here and the packer rotates it to the
    // write lane, so the whole placement costs one byte rotation.
    wire [7:0] own_first = {index, 5'd0} - {4'd0, index, 1'b0};
    wire [7:0] own_last  = own_first + 8'd29;
    wire       target    = ing_engine == index;

    reg  [7:0] lane_own;
    reg  [7:0] lane_tone;
    integer    lane_scan;

    always @(*) begin
        for (lane_scan = 0; lane_scan < 8; lane_scan = lane_scan + 1) begin
            lane_tone = {ing_group, lane_scan[2:0]};
            lane_own[lane_scan] = (lane_tone >= own_first) & (lane_tone <= own_last);
        end
    end

    reg [2:0] own_lowest;
    reg [3:0] own_count;
    integer   lane_count;

    always @(*) begin
        own_lowest = 3'd0;
        own_count = 4'd0;
        for (lane_count = 7; lane_count >= 0; lane_count = lane_count - 1) begin
            if (lane_own[lane_count])
                own_lowest = lane_count[2:0];
            own_count = own_count + {3'd0, lane_own[lane_count]};
        end
    end

    reg [3:0]  pick_count;
    reg [2:0]  pick_first;
    reg [7:0]  pick_lanes;
    reg [63:0] pick_data;

    always @(*) begin
        pick_count = 4'd0;
        pick_first = 3'd0;
        pick_lanes = 8'h00;
        pick_data = ing_data;
        if (ing_valid) begin
            case (ing_cmd)
                CMD_GROUP: begin
                    pick_count = own_count;
                    pick_first = own_lowest;
                    pick_lanes = lane_own;
                end
                CMD_MASK: begin
                    pick_count = 4'd8;
                    pick_lanes = target ? 8'hff : 8'h00;
                end
                CMD_ROW: begin
                    pick_count = target ? 4'd8 : 4'd0;
                    pick_lanes = target ? 8'hff : 8'h00;
                end
                default: begin
                    pick_count = 4'd0;
                end
            endcase
        end
    end

    reg [63:0] pick_keep;
    integer    lane_keep;

    always @(*) begin
        for (lane_keep = 0; lane_keep < 8; lane_keep = lane_keep + 1)
            pick_keep[8*lane_keep +: 8] = {8{pick_lanes[lane_keep]}};
    end

    reg [3:0]  push_count;
    reg [2:0]  push_first;
    reg [63:0] push_data;

    always @(posedge clk) begin
        if (rst)
            push_count <= 4'd0;
        else
            push_count <= pick_count;
        push_first <= pick_first;
        push_data <= pick_data & pick_keep;
    end

    // ========================================================================
    // Write packer
    // ========================================================================

    // The partial row stays in stage_data until its eighth field arrives.
    reg  [6:0]  stage_row;
    reg  [2:0]  stage_lane;
    reg  [63:0] stage_data;

    // Field i of the push goes to lane stage_lane + i, in this row or, past
    // lane 7, in the next one.
    wire [2:0]  push_turn = stage_lane - push_first;
    wire [63:0] turned    = rotate_row(push_data, 3'd0 - push_turn);
    wire [63:0] upper     = {64{1'b1}} << {stage_lane, 3'd0};
    wire [63:0] merged    = stage_data | (turned & upper);
    wire [63:0] spill     = turned & ~upper;
    wire [3:0]  fill      = {1'b0, stage_lane} + push_count;
    wire        row_done  = fill[3];
    wire [9:0]  write_ptr = {stage_row, stage_lane};

    always @(posedge clk) begin
        if (rst) begin
            stage_row <= 7'd0;
            stage_lane <= 3'd0;
            stage_data <= 64'd0;
        end
        else begin
            stage_lane <= fill[2:0];
            stage_row <= stage_row + {6'd0, row_done};
            stage_data <= row_done ? spill : merged;
        end
    end

    // ========================================================================
    // Slot claims
    // ========================================================================

    // alloc is the first field not yet claimed by a slot. A stream reads
    // fetch_left more rows from fetch_row, and goes negative when a
    // configuration slot has read past its rows before its mask was known.
    reg  [9:0] alloc;
    reg  [6:0] fetch_row   [0:1];
    reg  [6:0] fetch_left  [0:1];
    reg  [6:0] mask_origin [0:1];
    reg  [2:0] fetch_rot   [0:1];
    reg  [1:0] fetch_gen;

    wire       start_data   = start & (start_kind == KIND_DATA);
    wire       start_config = start & (start_kind == KIND_CONFIG);
    reg  [6:0] start_left;

    // A data slot spans four rows, or five from lane 3 on. A configuration
    // slot spans at most 32 (mask, 30 rows and one for the lane offset).
    always @(*) begin
        if (start_data)
            start_left = (alloc[2:0] > 3'd2) ? 7'd5 : 7'd4;
        else if (start_config)
            start_left = 7'd32;
        else
            start_left = 7'd0;
    end

    // Read state as seen in this cycle, the start token included
    wire [1:0] start_hit = {start & start_ctx, start & ~start_ctx};
    wire [6:0] eff_row  [0:1];
    wire [6:0] eff_left [0:1];
    wire [2:0] eff_rot  [0:1];
    wire [1:0] eff_gen;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_eff
            assign eff_row[c]  = start_hit[c] ? alloc[9:3] : fetch_row[c];
            assign eff_left[c] = start_hit[c] ? start_left : fetch_left[c];
            assign eff_rot[c]  = start_hit[c] ? alloc[2:0] : fetch_rot[c];
            assign eff_gen[c]  = start_hit[c] ? ~fetch_gen[c] : fetch_gen[c];
        end
    endgenerate

    // ========================================================================
    // Read windows
    // ========================================================================

    // Each stream holds up to four queue rows, rotated by the slot's first
    // lane so that its items start at byte 0.
    reg  [63:0] win_data [0:7];
    reg  [7:0]  win_tag;
    reg  [1:0]  win_head  [0:1];
    reg  [1:0]  win_tail  [0:1];
    reg  [2:0]  win_count [0:1];

    // ------------------------------------------------------------------------
    // Take
    // ------------------------------------------------------------------------

    reg  [29:0] cons_mask [0:1];
    reg  [2:0]  cons_rot  [0:1];
    reg  [1:0]  cons_gen;

    wire        tc          = take_ctx;
    wire        take_first  = take_tone == 5'd0;
    wire        take_last   = take_tone == 5'd29;
    wire        take_data   = take & (take_kind == KIND_DATA);
    wire        take_config = take & (take_kind == KIND_CONFIG);
    wire [2:0]  take_rot    = take_first ? fetch_rot[tc] : cons_rot[tc];
    wire        take_gen    = take_first ? fetch_gen[tc] : cons_gen[tc];
    wire [1:0]  head        = win_head[tc];
    wire [63:0] row_0       = win_data[{tc, head}];
    wire [63:0] row_1       = win_data[{tc, head + 2'd1}];
    wire [63:0] row_2       = win_data[{tc, head + 2'd2}];

    wire [63:0] mask_item   = merge_rows(row_0, row_1, take_rot);
    wire [63:0] row_item    = take_first ? merge_rows(row_1, row_2, take_rot) : mask_item;
    wire [7:0]  field       = row_0[{take_tone[2:0], 3'd0} +: 8];
    wire        write_bit   = take_first ? mask_item[0] : cons_mask[tc][take_tone];
    wire [2:0]  lane_sum    = take_rot + take_tone[2:0];

    // Entries of the taken slot still in its window, for the last take
    reg  [2:0] slot_entries;
    integer    entry;

    always @(*) begin
        slot_entries = 3'd0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if ((entry[1:0] - head) < win_count[tc][1:0] || win_count[tc][2]) begin
                if (win_tag[{tc, entry[1:0]}] == take_gen)
                    slot_entries = slot_entries + 3'd1;
            end
        end
    end

    reg [2:0] take_pop;

    always @(*) begin
        take_pop = 3'd0;
        if ((take_data | take_config) & take_last)
            take_pop = slot_entries;
        else if (take_data)
            take_pop = {2'd0, lane_sum == 3'd7};
        else if (take_config)
            take_pop = {2'd0, take_first} + {2'd0, write_bit};
    end

    wire [2:0] pop [0:1];
    assign pop[0] = take & ~tc ? take_pop : 3'd0;
    assign pop[1] = take & tc ? take_pop : 3'd0;

    // The read arbitration sees the pops of a take one cycle ahead, without
    // the mask bit of a first take, so it may count one row too many then.
    // Reads and pops of the other stream in between change none of them.
    wire       next_first  = next_tone == 5'd0;
    wire       next_last   = next_tone == 5'd29;
    wire       next_data   = next_take & (next_kind == KIND_DATA);
    wire       next_config = next_take & (next_kind == KIND_CONFIG);
    wire [2:0] next_rot    = next_first ? fetch_rot[next_ctx] : cons_rot[next_ctx];
    wire       next_gen    = next_first ? fetch_gen[next_ctx] : cons_gen[next_ctx];
    wire [1:0] next_head   = win_head[next_ctx];
    wire [2:0] next_lanes  = next_rot + next_tone[2:0];

    reg  [2:0] next_entries;
    integer    next_entry;

    always @(*) begin
        next_entries = 3'd0;
        for (next_entry = 0; next_entry < 4; next_entry = next_entry + 1) begin
            if ((next_entry[1:0] - next_head) < win_count[next_ctx][1:0] || win_count[next_ctx][2]) begin
                if (win_tag[{next_ctx, next_entry[1:0]}] == next_gen)
                    next_entries = next_entries + 3'd1;
            end
        end
    end

    reg  [2:0] next_pop;

    always @(*) begin
        next_pop = 3'd0;
        if ((next_data | next_config) & next_last)
            next_pop = next_entries;
        else if (next_data)
            next_pop = {2'd0, next_lanes == 3'd7};
        else if (next_config)
            next_pop = {2'd0, next_first | cons_mask[next_ctx][next_tone]};
    end

    reg [2:0] early_pop [0:1];

    always @(posedge clk) begin
        if (rst) begin
            early_pop[0] <= 3'd0;
            early_pop[1] <= 3'd0;
        end
        else begin
            early_pop[0] <= next_ctx ? 3'd0 : next_pop;
            early_pop[1] <= next_ctx ? next_pop : 3'd0;
        end
    end

    wire [2:0] stock [0:1];
    assign stock[0] = win_count[0] - early_pop[0];
    assign stock[1] = win_count[1] - early_pop[1];

    always @(posedge clk) begin
        if (rst)
            item_write <= 1'b0;
        else
            item_write <= take_config & write_bit;
        item <= take_config ? row_item : {56'd0, field};
    end

    // ------------------------------------------------------------------------
    // Mask of a configuration slot
    // ------------------------------------------------------------------------

    // Until its mask is known a configuration slot may read rows beyond its
    // end. The mask sets the rows left one cycle after its take, and the
    // rows read past the end leave the window one cycle later, so they hold
    // no room that the stream's next slot needs.
    reg        mask_new;
    reg        mask_ctx;
    reg        trim_new;
    reg        trim_ctx;
    wire [4:0] mask_rows = popcount30(cons_mask[mask_ctx]);
    wire [6:0] mask_end  = mask_origin[mask_ctx] + {2'd0, mask_rows};
    wire [2:0] trim_rows = 3'd0 - fetch_left[trim_ctx][2:0];
    wire       trim      = trim_new & fetch_left[trim_ctx][6];
    wire [1:0] trim_hit  = {trim & trim_ctx, trim & ~trim_ctx};
    wire [1:0] mask_hold = {mask_new & mask_ctx, mask_new & ~mask_ctx};

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------

    // The stream that holds fewer rows reads first. On a tie the read goes
    // to the stream whose turns fall in this cycle.
    wire [1:0] want;

    generate
        for (c = 0; c < 2; c = c + 1) begin : g_want
            assign want[c] = (eff_left[c] != 7'd0) & ~eff_left[c][6] & ~stock[c][2] & ~mask_hold[c];
        end
    endgenerate

    wire       first_pick = (stock[0] < stock[1]) | ((stock[0] == stock[1]) & (own[0] | ~own[1]));
    wire [1:0] grant;
    assign grant[0] = want[0] & (~want[1] | first_pick);
    assign grant[1] = want[1] & ~grant[0];

    wire       read_ctx   = grant[1];
    wire       read_en    = |grant;
    wire [6:0] read_row   = eff_row[read_ctx];
    wire       read_stage = read_row == stage_row;

    reg        fill_valid;
    reg        fill_ctx;
    reg  [1:0] fill_entry;
    reg  [2:0] fill_rot;
    reg        fill_bypass;
    reg [63:0] bypass_data;

    always @(posedge clk) begin
        if (rst)
            fill_valid <= 1'b0;
        else
            fill_valid <= read_en;
        fill_ctx <= read_ctx;
        fill_entry <= win_tail[read_ctx];
        fill_rot <= eff_rot[read_ctx];
        fill_bypass <= read_stage;
        bypass_data <= stage_data;
    end

    // ------------------------------------------------------------------------
    // Queue macro
    // ------------------------------------------------------------------------

    wire [63:0] read_data;

    thp_sram_2p_64x64 u_sram (
        .clk         (clk),
        .ren         (read_en),
        .raddr       (read_row[5:0]),
        .rdata       (read_data),
        .wen         (row_done),
        .waddr       (stage_row[5:0]),
        .wdata       (merged),
        .bist_mode   (bist_mode),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_addr   (bist_addr),
        .bist_bg     (bist_bg),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_error  (bist_error)
    );

    // A row still in the packer is read from stage_data.
    wire [63:0] fill_row     = fill_bypass ? bypass_data : read_data;

    always @(posedge clk) begin
        if (fill_valid)
            win_data[{fill_ctx, fill_entry}] <= rotate_row(fill_row, fill_rot);
    end

    // ------------------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------------------

    integer s;

    always @(posedge clk) begin
        if (rst) begin
            fetch_gen <= 2'd0;
            cons_gen <= 2'd0;
            mask_new <= 1'b0;
            mask_ctx <= 1'b0;
            trim_new <= 1'b0;
            trim_ctx <= 1'b0;
            win_tag <= 8'd0;
            for (s = 0; s < 2; s = s + 1) begin
                fetch_row[s] <= 7'd0;
                fetch_left[s] <= 7'd0;
                mask_origin[s] <= 7'd0;
                fetch_rot[s] <= 3'd0;
                cons_mask[s] <= 30'd0;
                cons_rot[s] <= 3'd0;
                win_head[s] <= 2'd0;
                win_tail[s] <= 2'd0;
                win_count[s] <= 3'd0;
            end
        end
        else begin
            mask_new <= take_config & take_first;
            trim_new <= mask_new;
            trim_ctx <= mask_ctx;
            if (take_config & take_first)
                mask_ctx <= tc;

            for (s = 0; s < 2; s = s + 1) begin
                if (start_hit[s]) begin
                    mask_origin[s] <= alloc[9:3] + 7'd1 + {6'd0, alloc[2:0] != 3'd0};
                    fetch_rot[s] <= alloc[2:0];
                    fetch_gen[s] <= ~fetch_gen[s];
                end
                fetch_row[s] <= eff_row[s] + {6'd0, grant[s]};

                if (mask_hold[s])
                    fetch_left[s] <= mask_end - fetch_row[s];
                else if (trim_hit[s])
                    fetch_left[s] <= 7'd0;
                else
                    fetch_left[s] <= eff_left[s] - {6'd0, grant[s]};

                if (grant[s])
                    win_tag[{s[0], win_tail[s]}] <= eff_gen[s];
                win_head[s] <= win_head[s] + pop[s][1:0];
                win_tail[s] <= win_tail[s] + {1'b0, grant[s]} - (trim_hit[s] ? trim_rows[1:0] : 2'd0);
                win_count[s] <= win_count[s] + {2'd0, grant[s]} - pop[s] - (trim_hit[s] ? trim_rows : 3'd0);
            end

            if (take & take_first & (take_data | take_config)) begin
                cons_rot[tc] <= fetch_rot[tc];
                cons_gen[tc] <= fetch_gen[tc];
            end
            if (take_config & take_first)
                cons_mask[tc] <= mask_item[29:0];
        end
    end

    // ========================================================================
    // Claims and credits
    // ========================================================================

    wire [9:0] mask_step  = {2'd0, mask_rows, 3'd0};
    wire [9:0] start_step = start_data ? 10'd30 : (start_config ? 10'd8 : 10'd0);

    always @(posedge clk) begin
        if (rst)
            alloc <= 10'd0;
        else
            alloc <= alloc + (mask_new ? mask_step : start_step);
    end

    // A row is free once every slot that holds fields in it has read it into
    // its window, which is never later than the turn of its last field. Rows
    // from the first unclaimed field on stay held.
    reg  [6:0] credit_row;
    wire [6:0] claim_gap = alloc[9:3] - credit_row;
    wire [6:0] fetch_gap [0:1];
    wire [1:0] fetch_busy;

    generate
        for (c = 0; c < 2; c = c + 1) begin : g_gap
            assign fetch_busy[c] = (fetch_left[c] != 7'd0) & ~fetch_left[c][6];
            assign fetch_gap[c]  = fetch_busy[c] ? fetch_row[c] - credit_row : claim_gap;
        end
    endgenerate

    wire [6:0] low_gap    = (fetch_gap[0] < fetch_gap[1]) ? fetch_gap[0] : fetch_gap[1];
    wire       credit_due = (low_gap < claim_gap ? low_gap : claim_gap) != 7'd0;

    always @(posedge clk) begin
        if (rst) begin
            credit_row <= 7'd0;
            credit <= 1'b0;
        end
        else begin
            credit <= credit_due;
            credit_row <= credit_row + {6'd0, credit_due};
        end
    end

    assign busy = (|fetch_busy) | (alloc != write_ptr) | credit_due | (push_count != 4'd0);

    // ========================================================================
    // Checks
    // ========================================================================

    // A take must find its rows in the window, not still on the way.
    wire [2:0] landed = win_count[tc] - {2'd0, fill_valid & (fill_ctx == tc)};
    wire       unaligned = take_rot != 3'd0;
    reg  [2:0] needed;

    always @(*) begin
        needed = 3'd0;
        if (take_data)
            needed = 3'd1;
        else if (take_config & take_first)
            needed = 3'd1 + {2'd0, unaligned} + {2'd0, write_bit};
        else if (take_config & write_bit)
            needed = 3'd1 + {2'd0, unaligned};
    end

    // Checks start once this unit has seen its reset. The 16-bit pattern keeps
    // a random power-up state from passing for a reset in simulation.
    reg [15:0] checks_armed;

    always @(posedge clk) begin
        if (rst)
            checks_armed <= 16'hA5C3;
    end

    wire checks_on = ~rst & (checks_armed == 16'hA5C3);

    // A mask and a start never meet, since starts are 29 cycles apart.
    always @(posedge clk) begin
        if (checks_on) begin
            if (take_data || take_config)
                assert (needed <= landed);
            assert (!(mask_new && start));
        end
    end

endmodule
