// ============================================================================
// thp_distributor.v : bit-allocation lookup and tone splitting
// ============================================================================

module thp_distributor (
    input  wire        clk,
    input  wire        rst,

    // word queue of the ingress unit
    input  wire        queue_valid,
    input  wire [63:0] queue_data,
    input  wire        queue_last,
    output wire        queue_pop,
    input  wire        scan_valid,
    input  wire        scan_head,
    input  wire [1:0]  scan_kind,
    input  wire [1:0]  scan_profile,
    input  wire [29:0] scan_mask,
    input  wire        scan_empty,
    input  wire [2:0]  scan_engine,
    output wire        scan_next,
    input  wire        ingress_idle,

    // status
    output reg         frame_fault,
    output reg         lane_idle,

    // ingress bus
    output wire        ing_valid,
    output wire [1:0]  ing_cmd,
    output wire [4:0]  ing_group,
    output wire [2:0]  ing_engine,
    output wire [63:0] ing_data,
    input  wire [7:0]  ing_credit,

    // slot tokens and grid
    output wire        tok_valid,
    output wire [1:0]  tok_kind,
    output wire [1:0]  tok_profile,
    output wire        grid_start,
    output wire        grid_parity,
    output wire [1:0]  grid_kind,

    // BIST bus of the bit-allocation memory
    input  wire        bist_mode,
    input  wire        bist_read,
    input  wire        bist_write,
    input  wire [7:0]  bist_addr,
    input  wire        bist_bg,
    input  wire        bist_check,
    input  wire        bist_expect,
    output wire        bist_error
);

// ============================================================================
// Codes
// ============================================================================

localparam [1:0] KIND_DATA  = 2'd0;
localparam [1:0] KIND_COEF  = 2'd1;
localparam [1:0] KIND_TABLE = 2'd2;

// The low two bits of a bus item are its ing_cmd.
localparam [2:0] ITEM_GROUP = 3'd0;
localparam [2:0] ITEM_MASK  = 3'd1;
localparam [2:0] ITEM_ROW   = 3'd2;
localparam [2:0] ITEM_TABLE = 3'd3;
localparam [2:0] ITEM_SKIP  = 3'd4;

localparam [4:0] LAST_GROUP = 5'd29;

// ============================================================================
// Sequencer
// ============================================================================

reg        unit_active;
reg [1:0]  unit_kind;
reg [4:0]  unit_group;
reg [29:0] unit_mask;
reg [1:0]  unit_profile;
reg [2:0]  unit_engine;

// A unit issues its first item in the cycle it starts, so a symbol follows
// the previous one with no idle cycle.
wire       start_unit = ~unit_active & scan_valid & scan_head;

// The mask without its lowest bit is kept beside the mask, one item ahead,
// so the lowest bit and the last item come straight from registers.
reg  [29:0] unit_rest;
reg  [4:0]  mask_index;

integer bit_number;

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

wire [29:0] mask_lowest = unit_mask & ~unit_rest;
wire        mask_single = unit_rest == 30'd0;

always @(*) begin
    mask_index = 5'd0;
    for (bit_number = 0; bit_number < 30; bit_number = bit_number + 1)
        mask_index = mask_index | ({5{mask_lowest[bit_number]}} & bit_number[4:0]);
end

// next item
reg       item_valid;
reg [2:0] item_kind;
reg [4:0] item_index;
reg [2:0] item_engine;
reg [1:0] item_profile;
reg       item_first;
reg       item_last;

always @(*) begin
    item_valid   = 1'b0;
    item_kind    = ITEM_GROUP;
    item_index   = 5'd0;
    item_engine  = unit_engine;
    item_profile = unit_profile;
    item_first   = 1'b0;
    item_last    = 1'b0;
    if (start_unit) begin
        item_valid   = 1'b1;
        item_engine  = scan_engine;
        item_profile = scan_profile;
        item_first   = 1'b1;
        if (scan_kind == KIND_COEF) begin
            item_kind = ITEM_MASK;
            item_last = scan_empty;
        end else if (scan_kind == KIND_TABLE) begin
            item_kind = ITEM_SKIP;
        end
    end else if (unit_active) begin
        item_valid = 1'b1;
        if (unit_kind == KIND_COEF) begin
            item_kind = ITEM_ROW;
            item_last = mask_single;
        end else if (unit_kind == KIND_TABLE) begin
            item_kind  = ITEM_TABLE;
            item_index = mask_index;
        end else begin
            item_index = unit_group;
            item_last  = unit_group == LAST_GROUP;
        end
    end
end

// issue holds
reg  [2:0] inflight;
reg  [2:0] table_busy;
wire       credit_hold;
wire       slots_full;

// The lookup address and the credit table see the group index alone, to
// keep the mask priority logic off the issue path.
wire [4:0] item_group = start_unit ? 5'd0 : unit_group;

wire bus_item   = ~item_kind[2] & (item_kind[1:0] != 2'd3);
wire group_item = item_kind == ITEM_GROUP;
wire table_item = item_kind == ITEM_TABLE;
wire slot_item  = (item_kind == ITEM_GROUP) | (item_kind == ITEM_MASK);

reg       last_unit_config;
reg [2:0] last_unit_engine;
wire      tail_busy;

// A coefficient write right behind one to the same engine waits until the
// slot after the earlier write's slot is decided. In adjacent configuration
// slots the engine's queue cannot read the rows of both in time.
wire spacing_hold = item_first & (item_kind == ITEM_MASK) & last_unit_config &
                    (item_engine == last_unit_engine) & tail_busy;

// A table write holds every later lookup until it has reached the memory,
// because the single port takes one access per cycle and a later symbol may
// read the word just written.
wire hold = inflight[2] |
            (bus_item & credit_hold) |
            (group_item & (table_busy != 3'd0)) |
            (item_first & slot_item & slots_full) |
            spacing_hold;

wire issue = item_valid & ~hold;

assign scan_next = scan_valid & (~scan_head | (start_unit & issue));

// last slot-taking unit
always @(posedge clk) begin
    if (rst) begin
        last_unit_config <= 1'b0;
        last_unit_engine <= 3'd0;
    end else if (issue & item_first & slot_item) begin
        last_unit_config <= item_kind == ITEM_MASK;
        last_unit_engine <= item_engine;
    end
end

always @(posedge clk) begin
    if (rst) begin
        unit_active  <= 1'b0;
        unit_kind    <= KIND_DATA;
        unit_group   <= 5'd0;
        unit_mask    <= 30'd0;
        unit_rest    <= 30'd0;
        unit_profile <= 2'd0;
        unit_engine  <= 3'd0;
    end else if (issue) begin
        if (start_unit) begin
            unit_active  <= (scan_kind == KIND_DATA) | ~scan_empty;
            unit_kind    <= scan_kind;
            unit_group   <= 5'd1;
            unit_mask    <= scan_mask;
            unit_rest    <= drop_lowest(scan_mask);
            unit_profile <= scan_profile;
            unit_engine  <= scan_engine;
        end else begin
            unit_active <= ~item_last & ~((unit_kind == KIND_TABLE) & mask_single);
            unit_group  <= unit_group + 5'd1;
            unit_mask   <= unit_rest;
            unit_rest   <= drop_lowest(unit_rest);
        end
    end
end

// ============================================================================
// Lookup pipeline
// ============================================================================

// item record: kind, index, engine, profile, first, last
wire [14:0] item_record = {item_kind, item_index, item_engine, item_profile, item_first, item_last};

reg         lookup_valid;
reg  [14:0] lookup_record;
reg         read_valid;
reg  [14:0] read_record;

always @(posedge clk) begin
    if (rst) begin
        lookup_valid <= 1'b0;
        read_valid   <= 1'b0;
    end else begin
        lookup_valid <= issue;
        read_valid   <= lookup_valid;
    end
end

always @(posedge clk) begin
    lookup_record <= item_record;
    read_record   <= lookup_record;
end

// bit-allocation memory
reg         ram_ce;
reg         ram_we;
reg  [7:0]  ram_addr;
reg  [31:0] ram_wdata;
wire [31:0] ram_rdata;

wire        table_write;
wire [31:0] table_word;
wire [1:0]  head_profile;
wire [4:0]  head_index;

always @(posedge clk) begin
    if (rst) begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
    end else begin
        ram_ce <= (issue & group_item) | table_write;
        ram_we <= table_write;
    end
end

always @(posedge clk) begin
    ram_addr  <= table_write ? {1'b0, head_profile, head_index} : {1'b0, item_profile, item_group};
    ram_wdata <= table_word;
end

thp_sram_1p_256x32 u_table (
    .clk         (clk),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata),
    .bist_mode   (bist_mode),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_error  (bist_error)
);

// loadings in 2-bit units, unknown codes as zero
wire [2:0]  read_load [0:7];
wire [23:0] read_loads;

genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : g_decode
        wire [3:0] code  = ram_rdata[4*i+3:4*i];
        wire       legal = ~code[0] & (~code[3] | (code[2:1] == 2'd0));
        assign read_load[i] = legal ? code[3:1] : 3'd0;
        assign read_loads[3*i+2:3*i] = read_load[i];
    end
endgenerate

wire [3:0] load_pair [0:3];
wire [4:0] load_quad [0:1];
wire [5:0] read_total = {1'b0, load_quad[0]} + {1'b0, load_quad[1]};

generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
        assign load_pair[i] = {1'b0, read_load[2*i]} + {1'b0, read_load[2*i+1]};
    end
    for (i = 0; i < 2; i = i + 1) begin : g_quad
        assign load_quad[i] = {1'b0, load_pair[2*i]} + {1'b0, load_pair[2*i+1]};
    end
endgenerate

// ============================================================================
// Item queue
// ============================================================================

// At most four items are between issue and the gearbox, so the queue takes
// every lookup in flight while the gearbox waits for a word.
reg [14:0] queue_record [0:3];
reg [23:0] queue_loads  [0:3];
reg [5:0]  queue_total  [0:3];
reg [2:0]  item_write;
reg [2:0]  item_read;

wire consume;

always @(posedge clk) begin
    if (read_valid) begin
        queue_record[item_write[1:0]] <= read_record;
        queue_loads[item_write[1:0]]  <= read_loads;
        queue_total[item_write[1:0]]  <= read_total;
    end
end

always @(posedge clk) begin
    if (rst) begin
        item_write <= 3'd0;
        item_read  <= 3'd0;
        inflight   <= 3'd0;
        table_busy <= 3'd0;
    end else begin
        if (read_valid)
            item_write <= item_write + 3'd1;
        if (consume)
            item_read <= item_read + 3'd1;
        inflight   <= inflight + {2'd0, issue} - {2'd0, consume};
        table_busy <= table_busy + {2'd0, issue & table_item} - {2'd0, table_write};
    end
end

wire        head_valid  = item_write != item_read;
wire [14:0] head_record = queue_record[item_read[1:0]];
wire [23:0] head_loads  = queue_loads[item_read[1:0]];
wire [5:0]  head_total  = queue_total[item_read[1:0]];
wire [2:0]  head_kind   = head_record[14:12];
wire [2:0]  head_engine = head_record[6:4];
wire        head_first  = head_record[1];
wire        head_last   = head_record[0];

assign head_index   = head_record[11:7];
assign head_profile = head_record[3:2];

// ============================================================================
// Gearbox
// ============================================================================

// The bit buffer holds two words. A symbol starts at a word boundary and a
// word is taken only when the group lacks bits, so the unread bits then lie
// in one half and the word always goes into the other. Fill and read
// pointer count 2-bit units.
reg [127:0] buffer;
reg [5:0]   fill;
reg [5:0]   pointer;
reg         half;
reg         ended;
reg         took;
reg         dropping;
reg         spare;

wire       head_group  = head_kind == ITEM_GROUP;
wire       head_mask   = head_kind == ITEM_MASK;
wire       head_row    = head_kind == ITEM_ROW;
wire [5:0] fill_now    = head_first ? 6'd0 : fill;
wire [5:0] pointer_now = head_first ? 6'd0 : pointer;
wire       half_now    = head_first ? 1'b0 : half;
wire       ended_now   = head_first ? 1'b0 : ended;
wire       took_now    = head_first ? 1'b0 : took;

// Every item but a group takes exactly one word. A word missing after the
// packet's last one reads as zero.
wire need       = fill_now < head_total;
wire needs_word = head_group ? need : 1'b1;
wire take_word  = needs_word & ~ended_now;

assign consume   = ~dropping & head_valid & (~take_word | queue_valid);
assign queue_pop = dropping ? queue_valid : consume & take_word;

wire ended_next = ended_now | (queue_pop & queue_last);
wire took_next  = took_now | queue_pop;
wire group_done = consume & head_group;
wire unfinished = group_done & head_last & ~ended_next;

// Symbol length faults. A symbol with no bits still comes as one word, which
// is dropped as a spare.
wire short_fault = group_done & need & ended_now;
wire long_fault  = unfinished & took_next;
wire spare_fault = dropping & spare & queue_valid & ~queue_last;

// A mask or row passes through the low half with pointer zero. The half
// that a group would fill holds only consumed bits, so it is loaded whether
// or not the group takes the word, which keeps the bit count off the enable.
wire [63:0] fresh     = ended_now ? 64'd0 : head_mask ? {34'd0, queue_data[29:0]} : queue_data;
wire        load_low  = head_valid & (head_group ? ~half_now : head_mask | head_row);
wire        load_high = head_valid & head_group & half_now;

assign table_write = consume & (head_kind == ITEM_TABLE);
assign table_word  = fresh[31:0];

always @(posedge clk) begin
    if (load_low)
        buffer[63:0] <= fresh;
    if (load_high)
        buffer[127:64] <= fresh;
end

always @(posedge clk) begin
    if (rst) begin
        fill        <= 6'd0;
        pointer     <= 6'd0;
        half        <= 1'b0;
        ended       <= 1'b0;
        took        <= 1'b0;
        dropping    <= 1'b0;
        spare       <= 1'b0;
        frame_fault <= 1'b0;
    end else begin
        if (consume) begin
            ended <= ended_next;
            took  <= took_next;
        end
        if (group_done) begin
            fill    <= fill_now + {need, 5'd0} - head_total;
            pointer <= pointer_now + head_total;
            half    <= half_now ^ need;
        end
        if (dropping) begin
            if (queue_valid & queue_last)
                dropping <= 1'b0;
            if (queue_valid)
                spare <= 1'b0;
        end else if (unfinished) begin
            dropping <= 1'b1;
            spare    <= ~took_next;
        end
        frame_fault <= short_fault | long_fault | spare_fault;
    end
end

// ============================================================================
// Split and ingress bus
// ============================================================================

reg        split_item_valid;
reg [1:0]  split_item_command;
reg [4:0]  split_item_group;
reg [2:0]  split_item_engine;
reg [5:0]  split_item_pointer;
reg [23:0] split_item_loads;
reg        split_item_last;
reg [1:0]  split_item_profile;

always @(posedge clk) begin
    if (rst)
        split_item_valid <= 1'b0;
    else
        split_item_valid <= consume & ~head_kind[2] & (head_kind[1:0] != 2'd3);
end

always @(posedge clk) begin
    split_item_command <= head_kind[1:0];
    split_item_group   <= head_index;
    split_item_engine  <= head_engine;
    split_item_pointer <= head_group ? pointer_now : 6'd0;
    split_item_loads   <= head_loads;
    split_item_last    <= head_last;
    split_item_profile <= head_profile;
end

wire       done;
wire       done_config;
wire [1:0] done_profile;
wire       split_busy;

thp_distributor_split u_split (
    .clk          (clk),
    .rst          (rst),
    .buffer       (buffer),
    .item_valid   (split_item_valid),
    .item_command (split_item_command),
    .item_group   (split_item_group),
    .item_engine  (split_item_engine),
    .item_pointer (split_item_pointer),
    .item_loads   (split_item_loads),
    .item_last    (split_item_last),
    .item_profile (split_item_profile),
    .done         (done),
    .done_config  (done_config),
    .done_profile (done_profile),
    .busy         (split_busy),
    .ing_valid    (ing_valid),
    .ing_cmd      (ing_cmd),
    .ing_group    (ing_group),
    .ing_engine   (ing_engine),
    .ing_data     (ing_data)
);

// ============================================================================
// Queue credits and slot grid
// ============================================================================

thp_distributor_credit u_credit (
    .clk        (clk),
    .rst        (rst),
    .issue      (issue & bus_item),
    .command    (item_kind[1:0]),
    .group      (item_group),
    .engine     (item_engine),
    .ing_credit (ing_credit),
    .hold       (credit_hold)
);

wire slots_empty;

thp_distributor_grid u_grid (
    .clk          (clk),
    .rst          (rst),
    .reserve      (issue & item_first & slot_item),
    .done         (done),
    .done_config  (done_config),
    .done_profile (done_profile),
    .slots_full   (slots_full),
    .slots_empty  (slots_empty),
    .tail_busy    (tail_busy),
    .tok_valid    (tok_valid),
    .tok_kind     (tok_kind),
    .tok_profile  (tok_profile),
    .grid_start   (grid_start),
    .grid_parity  (grid_parity),
    .grid_kind    (grid_kind)
);

// ============================================================================
// Idle status
// ============================================================================

always @(posedge clk) begin
    if (rst)
        lane_idle <= 1'b1;
    else
        lane_idle <= ingress_idle & ~unit_active & (inflight == 3'd0) & ~dropping &
                     ~split_item_valid & ~split_busy & slots_empty & ~ram_ce;
end

// Checks start once this unit has seen its reset. The 16-bit pattern keeps
// a random power-up state from passing for a reset in simulation.
reg [15:0] checks_armed;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 16'hA5C3;
end

wire checks_on = ~rst & (checks_armed == 16'hA5C3);

// pipeline checks
always @(posedge clk) begin
    if (checks_on) begin
        assert (!read_valid || (item_write - item_read) < 3'd4 || consume);
        assert (!(issue & group_item & table_write));
        assert (inflight <= 3'd4);
    end
end

endmodule
