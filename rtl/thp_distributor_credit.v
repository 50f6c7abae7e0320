// ============================================================================
// thp_distributor_credit.v : free field counts of the input queues
// ============================================================================

module thp_distributor_credit (
    input  wire       clk,
    input  wire       rst,

    // item issued by the sequencer
    input  wire       issue,
    input  wire [1:0] command,
    input  wire [4:0] group,
    input  wire [2:0] engine,

    // one queue row freed, per engine
    input  wire [7:0] ing_credit,

    output wire       hold
);

localparam [1:0] COMMAND_GROUP = 2'd0;
localparam [1:0] COMMAND_MASK  = 2'd1;

// The packer keeps a partial row in registers and writes a row only once
// its eighth field arrives, so 64 rows and seven staged fields never
// overwrite a row that a slot has yet to read.
localparam [9:0] QUEUE_FIELDS = 10'd519;

// ============================================================================
// Group span
// ============================================================================

// Group w covers tones 8w to 8w+7. The lower engine and the number of those
// tones that it owns; the rest belong to the next engine.
reg [6:0] span;

always @(*) begin
    case (group)
        5'd3:    span = {3'd0, 4'd6};
        5'd4:    span = {3'd1, 4'd8};
        5'd5:    span = {3'd1, 4'd8};
        5'd6:    span = {3'd1, 4'd8};
        5'd7:    span = {3'd1, 4'd4};
        5'd8:    span = {3'd2, 4'd8};
        5'd9:    span = {3'd2, 4'd8};
        5'd10:   span = {3'd2, 4'd8};
        5'd11:   span = {3'd2, 4'd2};
        5'd12:   span = {3'd3, 4'd8};
        5'd13:   span = {3'd3, 4'd8};
        5'd14:   span = {3'd3, 4'd8};
        5'd15:   span = {3'd4, 4'd8};
        5'd16:   span = {3'd4, 4'd8};
        5'd17:   span = {3'd4, 4'd8};
        5'd18:   span = {3'd4, 4'd6};
        5'd19:   span = {3'd5, 4'd8};
        5'd20:   span = {3'd5, 4'd8};
        5'd21:   span = {3'd5, 4'd8};
        5'd22:   span = {3'd5, 4'd4};
        5'd23:   span = {3'd6, 4'd8};
        5'd24:   span = {3'd6, 4'd8};
        5'd25:   span = {3'd6, 4'd8};
        5'd26:   span = {3'd6, 4'd2};
        5'd27:   span = {3'd7, 4'd8};
        5'd28:   span = {3'd7, 4'd8};
        5'd29:   span = {3'd7, 4'd8};
        default: span = {3'd0, 4'd8};
    endcase
end

wire [2:0] lower_engine = span[6:4];
wire [3:0] lower_count  = span[3:0];
wire [2:0] upper_engine = lower_engine + 3'd1;
wire [3:0] upper_count  = 4'd8 - lower_count;

// ============================================================================
// Free fields per engine
// ============================================================================

reg  [7:0] credit;
wire [7:0] low;
wire [7:0] touched;

always @(posedge clk) begin
    if (rst)
        credit <= 8'd0;
    else
        credit <= ing_credit;
end

genvar e;
// Checks start once this unit has seen its reset. The 16-bit pattern keeps
// a random power-up state from passing for a reset in simulation.
reg [15:0] checks_armed;

always @(posedge clk) begin
    if (rst)
        checks_armed <= 16'hA5C3;
end

wire checks_on = ~rst & (checks_armed == 16'hA5C3);

generate
    for (e = 0; e < 8; e = e + 1) begin : g_engine
        // A count of its own in each engine's block, not an array, because
        // synthesis widens an array of registers into a memory of fewer,
        // wider words and renames its bits across engines.
        reg  [9:0] free;
        reg  [3:0] taken;
        wire [9:0] returned = {6'd0, credit[e], 3'd0};
        wire [9:0] kept     = free + returned;
        wire [9:0] spent    = kept - {6'd0, taken};

        always @(*) begin
            taken = 4'd0;
            if (command == COMMAND_GROUP) begin
                if (lower_engine == e)
                    taken = lower_count;
                else if (upper_engine == e)
                    taken = upper_count;
            end else if (command == COMMAND_MASK) begin
                taken = 4'd8;
            end else if (engine == e) begin
                taken = 4'd8;
            end
        end

        // Both sums are formed ahead of the late issue decision.
        always @(posedge clk) begin
            if (rst)
                free <= QUEUE_FIELDS;
            else
                free <= issue ? spent : kept;
        end

        assign low[e] = free[9:3] == 7'd0;

        // queues that the item pushes into
        assign touched[e] = (command == COMMAND_GROUP) ? (lower_engine == e) | ((upper_engine == e) & (lower_count != 4'd8)) :
                            (command == COMMAND_MASK) | (engine == e);

        always @(posedge clk) begin
            if (checks_on) begin
                assert (!issue || free >= {6'd0, taken});
                assert ((issue ? spent : kept) <= QUEUE_FIELDS);
            end
        end
    end
endgenerate

// An item holds only for the queues that it pushes into. Engine 7 takes its
// fields in the last four groups of a symbol, and the rows that its slot
// starts free come back while the earlier groups issue.
assign hold = |(low & touched);

endmodule
