// ============================================================================
// thp_mbist.v : March C- memory BIST controller
// ============================================================================

module thp_mbist #(
    parameter ADDR_BITS  = 8,
    parameter NUM_MACROS = 9
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  start,
    output reg                   done,
    output reg  [NUM_MACROS-1:0] fail,
    output reg                   bist_mode,
    output reg                   bist_read,
    output reg                   bist_write,
    output reg  [7:0]            bist_addr,
    output reg                   bist_bg,
    output reg                   bist_check,
    output reg                   bist_expect,
    input  wire [NUM_MACROS-1:0] bist_error
);

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

// Elements of March C-
localparam [2:0] ELEMENT_W0      = 3'd0;
localparam [2:0] ELEMENT_UP_R0W1 = 3'd1;
localparam [2:0] ELEMENT_UP_R1W0 = 3'd2;
localparam [2:0] ELEMENT_DN_R0W1 = 3'd3;
localparam [2:0] ELEMENT_DN_R1W0 = 3'd4;
localparam [2:0] ELEMENT_R0      = 3'd5;

localparam [2:0] STATE_IDLE       = 3'd0;
localparam [2:0] STATE_RUN        = 3'd1;
localparam [2:0] STATE_LAST_CHECK = 3'd2;
localparam [2:0] STATE_LAST_ERROR = 3'd3;
localparam [2:0] STATE_DONE       = 3'd4;

localparam [7:0] LAST_ADDRESS = 8'hff >> (8 - ADDR_BITS);

reg  [2:0] state;
reg  [2:0] element;
reg        write_phase;

// Next operation
wire descending    = (element == ELEMENT_DN_R0W1) | (element == ELEMENT_DN_R1W0);
wire read_write    = (element != ELEMENT_W0) & (element != ELEMENT_R0);
wire address_end   = descending ? (bist_addr == 8'd0) : (bist_addr == LAST_ADDRESS);
wire address_done  = ~read_write | write_phase;
wire element_done  = address_done & address_end;
wire sequence_done = element_done & (element == ELEMENT_R0);
wire turn_down     = (element == ELEMENT_UP_R1W0) | (element == ELEMENT_DN_R0W1);

reg  [2:0] next_element;
reg  [7:0] next_address;
reg        next_write_phase;

always @(*) begin
    next_element = element;
    next_address = bist_addr;
    next_write_phase = 1'b0;
    if (state == STATE_IDLE) begin
        next_element = ELEMENT_W0;
        next_address = 8'd0;
    end
    else if (~address_done) begin
        next_write_phase = 1'b1;
    end
    else if (~address_end) begin
        next_address = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end
    else begin
        next_element = element + 3'd1;
        next_address = turn_down ? LAST_ADDRESS : 8'd0;
    end
end

// ----------------------------------------------------------------------------
// Control
// ----------------------------------------------------------------------------

wire launch = (state == STATE_IDLE) | ((state == STATE_RUN) & ~sequence_done);

always @(posedge clk) begin
    if (rst | ~start) begin
        state <= STATE_IDLE;
    end
    else begin
        case (state)
            STATE_IDLE:       state <= STATE_RUN;
            STATE_RUN:        state <= sequence_done ? STATE_LAST_CHECK : STATE_RUN;
            STATE_LAST_CHECK: state <= STATE_LAST_ERROR;
            default:          state <= STATE_DONE;
        endcase
    end
end

// ----------------------------------------------------------------------------
// BIST bus
// ----------------------------------------------------------------------------

// Address and element advance only with an issued operation.
always @(posedge clk) begin
    if (rst | ~start) begin
        element <= ELEMENT_W0;
        write_phase <= 1'b0;
        bist_addr <= 8'd0;
    end
    else if (launch) begin
        element <= next_element;
        write_phase <= next_write_phase;
        bist_addr <= next_address;
    end
end

always @(posedge clk) begin
    if (rst | ~start) begin
        bist_mode <= 1'b0;
        bist_read <= 1'b0;
        bist_write <= 1'b0;
        bist_bg <= 1'b0;
        bist_check <= 1'b0;
        bist_expect <= 1'b0;
    end
    else begin
        bist_mode <= 1'b1;
        bist_read <= launch & (next_element != ELEMENT_W0) & ~next_write_phase;
        bist_write <= launch & ((next_element == ELEMENT_W0) | next_write_phase);
        bist_bg <= next_element[0];
        bist_check <= bist_read;
        bist_expect <= ~element[0];
    end
end

// ----------------------------------------------------------------------------
// Result
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (rst | ~start) begin
        done <= 1'b0;
        fail <= {NUM_MACROS{1'b0}};
    end
    else begin
        done <= done | (state == STATE_LAST_ERROR);
        fail <= fail | bist_error;
    end
end

endmodule
