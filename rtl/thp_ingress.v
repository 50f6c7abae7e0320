// ============================================================================
// thp_ingress.v : framer stream input and word queue
// ============================================================================

module thp_ingress (
    input  wire        clk,
    input  wire        rst,

    // framer stream
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_cfg,
    input  wire        in_last,
    input  wire        in_ready,
    output reg         packet_open,
    output reg         can_accept,

    // received word, to the configuration decoder
    output reg         word_valid,
    output wire [3:0]  word_opcode,
    output wire [1:0]  word_profile,
    output wire [29:0] word_mask,
    output reg         word_empty,
    output reg         word_cfg,
    output reg         word_first,
    output reg         word_last,

    // store request from the configuration decoder
    input  wire        store,
    input  wire        store_head,
    input  wire [1:0]  store_kind,
    input  wire [1:0]  store_profile,
    input  wire        store_last,

    // queue head, to the gearbox
    output wire        queue_valid,
    output wire [63:0] queue_data,
    output wire        queue_last,
    input  wire        queue_pop,

    // scan position, to the sequencer
    output wire        scan_valid,
    output wire        scan_head,
    output wire [1:0]  scan_kind,
    output wire [1:0]  scan_profile,
    output wire [29:0] scan_mask,
    output wire        scan_empty,
    output wire [2:0]  scan_engine,
    input  wire        scan_next,

    output wire        ingress_idle
);

// ============================================================================
// Input register
// ============================================================================

wire take = in_valid & in_ready;

always @(posedge clk) begin
    if (rst) begin
        word_valid  <= 1'b0;
        packet_open <= 1'b0;
    end else begin
        word_valid <= take;
        if (take)
            packet_open <= ~in_last;
    end
end

reg [63:0] word_data;

// The empty-mask flag is formed from the pins, because the header decode
// has no time left for a 30-bit test after the register.
always @(posedge clk) begin
    word_data  <= in_data;
    word_empty <= in_data[29:0] == 30'd0;
    word_cfg   <= in_cfg;
    word_last  <= in_last;
    word_first <= ~packet_open;
end

// header fields
assign word_opcode  = word_data[63:60];
assign word_profile = word_data[57:56];
assign word_mask    = word_data[29:0];

// ============================================================================
// Word queue
// ============================================================================

// Eight entries cover the four words that are in flight when can_accept
// falls and the four that wait at full load while the first group of a
// symbol is looked up.
localparam [3:0] ACCEPT_LIMIT = 4'd5;

reg [63:0] entry_data    [0:7];
reg        entry_head    [0:7];
reg [1:0]  entry_kind    [0:7];
reg [1:0]  entry_profile [0:7];
reg        entry_last    [0:7];
reg        entry_empty   [0:7];

reg  [3:0] write_pointer;
reg  [3:0] read_pointer;
reg  [3:0] scan_pointer;
wire [3:0] occupancy = write_pointer - read_pointer;

always @(posedge clk) begin
    if (store) begin
        entry_data[write_pointer[2:0]]    <= word_data;
        entry_head[write_pointer[2:0]]    <= store_head;
        entry_kind[write_pointer[2:0]]    <= store_kind;
        entry_profile[write_pointer[2:0]] <= store_profile;
        entry_last[write_pointer[2:0]]    <= store_last;
        entry_empty[write_pointer[2:0]]   <= word_empty;
    end
end

always @(posedge clk) begin
    if (rst) begin
        write_pointer <= 4'd0;
        read_pointer  <= 4'd0;
        scan_pointer  <= 4'd0;
    end else begin
        if (store)
            write_pointer <= write_pointer + 4'd1;
        if (queue_pop)
            read_pointer <= read_pointer + 4'd1;
        if (scan_next)
            scan_pointer <= scan_pointer + 4'd1;
    end
end

// head port
assign queue_valid = write_pointer != read_pointer;
assign queue_data  = entry_data[read_pointer[2:0]];
assign queue_last  = entry_last[read_pointer[2:0]];

// scan port
assign scan_valid   = write_pointer != scan_pointer;
assign scan_head    = entry_head[scan_pointer[2:0]];
assign scan_kind    = entry_kind[scan_pointer[2:0]];
assign scan_profile = entry_profile[scan_pointer[2:0]];
assign scan_mask    = entry_data[scan_pointer[2:0]][29:0];
assign scan_empty   = entry_empty[scan_pointer[2:0]];
assign scan_engine  = entry_data[scan_pointer[2:0]][50:48];

// ============================================================================
// Flow control
// ============================================================================

// can_accept reaches in_ready one cycle later, so besides the word in the
// input register three more can still arrive after this decision.
always @(posedge clk) begin
    if (rst)
        can_accept <= 1'b0;
    else
        can_accept <= (occupancy + {3'd0, word_valid}) <= ACCEPT_LIMIT;
end

assign ingress_idle = ~packet_open & ~word_valid & (occupancy == 4'd0);

// Checks start once this unit has seen its reset. The 16-bit pattern keeps
// a random power-up state from passing for a reset in simulation.
reg [15:0] checks_armed;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 16'hA5C3;
end

wire checks_on = ~rst & (checks_armed == 16'hA5C3);

// queue checks
always @(posedge clk) begin
    if (checks_on) begin
        assert (!store || occupancy < 4'd8);
        assert (!queue_pop || queue_valid);
        assert (!scan_next || scan_valid);
        assert (!queue_pop || read_pointer != scan_pointer || scan_next);
    end
end

endmodule
