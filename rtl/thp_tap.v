// ============================================================================
// thp_tap.v : IEEE 1149.1 test access port
// ============================================================================

module thp_tap (
    input  wire        jtag_tck,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output reg         jtag_tdo,
    input  wire        jtag_trst_n,
    output reg         test_mode,
    output reg         mbist_request,
    input  wire        mbist_done,
    input  wire [32:0] mbist_fail,
    input  wire [3:0]  lane_status
);

// ----------------------------------------------------------------------------
// Controller states and instructions
// ----------------------------------------------------------------------------

localparam [3:0] TEST_LOGIC_RESET = 4'd0;
localparam [3:0] RUN_TEST_IDLE    = 4'd1;
localparam [3:0] SELECT_DR_SCAN   = 4'd2;
localparam [3:0] CAPTURE_DR       = 4'd3;
localparam [3:0] SHIFT_DR         = 4'd4;
localparam [3:0] EXIT1_DR         = 4'd5;
localparam [3:0] PAUSE_DR         = 4'd6;
localparam [3:0] EXIT2_DR         = 4'd7;
localparam [3:0] UPDATE_DR        = 4'd8;
localparam [3:0] SELECT_IR_SCAN   = 4'd9;
localparam [3:0] CAPTURE_IR       = 4'd10;
localparam [3:0] SHIFT_IR         = 4'd11;
localparam [3:0] EXIT1_IR         = 4'd12;
localparam [3:0] PAUSE_IR         = 4'd13;
localparam [3:0] EXIT2_IR         = 4'd14;
localparam [3:0] UPDATE_IR        = 4'd15;

localparam [3:0] IDCODE       = 4'b0001;
localparam [3:0] SCAN_MODE    = 4'b0010;
localparam [3:0] MBIST_RUN    = 4'b0011;
localparam [3:0] MBIST_STATUS = 4'b0100;
localparam [3:0] LANE_STATUS  = 4'b0101;

localparam [31:0] IDCODE_VALUE = 32'h10701001;

// ----------------------------------------------------------------------------
// Controller
// ----------------------------------------------------------------------------

reg [3:0] state;
reg [3:0] next_state;

always @(*) begin
    case (state)
        TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_DR_SCAN:   next_state = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
        CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_IR_SCAN:   next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
        default:          next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
end

always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (~jtag_trst_n)
        state <= TEST_LOGIC_RESET;
    else
        state <= next_state;
end

// ----------------------------------------------------------------------------
// Status synchronizers
// ----------------------------------------------------------------------------

wire       done_sync;
wire [3:0] lane_status_sync;

thp_sync_tck u_sync_done (
    .clk     (jtag_tck),
    .clear_n (jtag_trst_n),
    .d       (mbist_done),
    .q       (done_sync)
);

genvar lane_bit;
generate
    for (lane_bit = 0; lane_bit < 4; lane_bit = lane_bit + 1) begin : g_sync_lane
        thp_sync_tck u_sync (
            .clk     (jtag_tck),
            .clear_n (jtag_trst_n),
            .d       (lane_status[lane_bit]),
            .q       (lane_status_sync[lane_bit])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// BIST result
// ----------------------------------------------------------------------------

// The fail bits load while done_sync is 0 and hold while it is 1. The
// reported done needs done_sync at two edges in a row, so mbist_done was
// still 1 at the last load, and the fail bits, which clear two clk edges
// after mbist_done falls, were still final then.
reg         done_late;
reg  [32:0] fail_held;

always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (~jtag_trst_n)
        done_late <= 1'b0;
    else
        done_late <= done_sync;
end

always @(posedge jtag_tck) begin
    if (~done_sync)
        fail_held <= mbist_fail;
end

wire        done_status = done_sync & done_late;
wire [32:0] fail_status = fail_held & {33{done_status}};

// ----------------------------------------------------------------------------
// Instruction register
// ----------------------------------------------------------------------------

reg [3:0] instruction_shift;
reg [3:0] instruction;

always @(posedge jtag_tck) begin
    if (state == CAPTURE_IR)
        instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
        instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
end

always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (~jtag_trst_n)
        instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
        instruction <= IDCODE;
    else if (state == UPDATE_IR)
        instruction <= instruction_shift;
end

// ----------------------------------------------------------------------------
// Data registers
// ----------------------------------------------------------------------------

// One shift register serves every data register, and its length follows the
// instruction. Codes without a register select BYPASS.
reg [33:0] data_shift;

always @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
        case (instruction)
            IDCODE:       data_shift <= {2'b00, IDCODE_VALUE};
            SCAN_MODE:    data_shift <= {33'd0, test_mode};
            MBIST_RUN:    data_shift <= {33'd0, mbist_request};
            MBIST_STATUS: data_shift <= {fail_status, done_status};
            LANE_STATUS:  data_shift <= {30'd0, lane_status_sync};
            default:      data_shift <= 34'd0;
        endcase
    end
    else if (state == SHIFT_DR) begin
        case (instruction)
            IDCODE:       data_shift <= {2'b00, jtag_tdi, data_shift[31:1]};
            MBIST_STATUS: data_shift <= {jtag_tdi, data_shift[33:1]};
            LANE_STATUS:  data_shift <= {30'd0, jtag_tdi, data_shift[3:1]};
            default:      data_shift <= {33'd0, jtag_tdi};
        endcase
    end
end

// Test logic reset returns the lane to functional operation.
always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (~jtag_trst_n) begin
        test_mode <= 1'b0;
        mbist_request <= 1'b0;
    end
    else if (state == TEST_LOGIC_RESET) begin
        test_mode <= 1'b0;
        mbist_request <= 1'b0;
    end
    else if (state == UPDATE_DR) begin
        if (instruction == SCAN_MODE)
            test_mode <= data_shift[0];
        if (instruction == MBIST_RUN)
            mbist_request <= data_shift[0];
    end
end

// ----------------------------------------------------------------------------
// Test data out
// ----------------------------------------------------------------------------

always @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (~jtag_trst_n)
        jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
        jtag_tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
        jtag_tdo <= data_shift[0];
    else
        jtag_tdo <= 1'b0;
end

endmodule
