// ============================================================================
// thp_clock_ctrl.v : lane enables, parking, resets and BIST sequencing
// ============================================================================

module thp_clock_ctrl (
    input  wire       clk,
    input  wire       rst_n_sync,

    input  wire       in_valid,
    input  wire       in_last,
    output wire       in_ready,

    input  wire       can_accept,
    input  wire       packet_open,
    input  wire       lane_idle,
    input  wire [3:0] slice_busy,
    input  wire       realign_busy,

    output reg        lane_enable,
    output reg        branch_rst,
    output reg        slice_rst_n,

    input  wire       mbist_request,
    input  wire       top_bist_done,
    input  wire [3:0] slice_bist_done,
    output reg        bist_start,
    output reg        mbist_done,

    output wire       parked,
    output wire       bist_active
);

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

// The slices register rst_n once more inside, and the top registers
// branch_rst once more at each branch, so every branch leaves reset on the
// same edge and the grid starts there.
wire rst_active = ~rst_n_sync;

always @(posedge clk) begin
    branch_rst <= rst_active;
    slice_rst_n <= ~rst_active;
end

wire reset_pending = rst_active | branch_rst;

// ----------------------------------------------------------------------------
// BIST request
// ----------------------------------------------------------------------------

wire request;

thp_sync u_sync_request (
    .clk (clk),
    .rst (rst_active),
    .d   (mbist_request),
    .q   (request)
);

// ----------------------------------------------------------------------------
// Packet tracking
// ----------------------------------------------------------------------------

// Follows the port handshake, so a packet that opens in the same cycle as a
// BIST request is still let through to its in_last.
reg  packet_active;
wire transfer         = in_valid & in_ready;
wire packet_continues = transfer ? ~in_last : packet_active;

always @(posedge clk) begin
    if (rst_active) begin
        packet_active <= 1'b0;
    end
    else begin
        packet_active <= packet_continues;
    end
end

// ----------------------------------------------------------------------------
// Quiet count
// ----------------------------------------------------------------------------

reg  [4:0] quiet_count;

wire bist_hold    = request | bist_start;
wire quiet        = ~packet_open & lane_idle & ~(|slice_busy) & ~realign_busy;
wire quiet_cycle  = quiet & (~in_valid | bist_hold);
wire quiet_enough = quiet_cycle & (quiet_count >= 5'd15);

always @(posedge clk) begin
    if (reset_pending | ~quiet_cycle) begin
        quiet_count <= 5'd0;
    end
    else if (quiet_count != 5'd16) begin
        quiet_count <= quiet_count + 5'd1;
    end
end

// ----------------------------------------------------------------------------
// Lane enable
// ----------------------------------------------------------------------------

// lane_enable feeds one more register at every root gate, so a gate is open
// in cycle t when lane_enable was 1 in cycle t-1.
wire force_on         = reset_pending | bist_hold;
wire lane_enable_next = force_on | (lane_enable ? ~quiet_enough : in_valid);

always @(posedge clk) begin
    if (rst_active) begin
        lane_enable <= 1'b1;
    end
    else begin
        lane_enable <= lane_enable_next;
    end
end

assign parked = ~lane_enable;

// ----------------------------------------------------------------------------
// in_ready
// ----------------------------------------------------------------------------

// in_ready is 1 in a cycle only when the gates are open in that cycle and the
// next, so it falls one cycle before they close and rises once they are open.
// After a BIST request it stays up only until the open packet ends.
reg  ready;
wire ready_next = lane_enable & lane_enable_next & ~branch_rst & can_accept
                & (~bist_hold | packet_continues);

always @(posedge clk) begin
    if (rst_active) begin
        ready <= 1'b0;
    end
    else begin
        ready <= ready_next;
    end
end

// The synchronizer asserts its output as soon as rst_n falls, so this gate
// drops in_ready in the first cycle of a core reset.
assign in_ready = ready & rst_n_sync;

// ----------------------------------------------------------------------------
// BIST sequencing
// ----------------------------------------------------------------------------

// The run waits for the same 16 quiet cycles as parking, so one idle-looking
// cycle between two units cannot start it. bist_start reaches the
// controllers through one register at the slice and one at the top, after
// the gates have opened.
wire start_run = request & ~bist_start & quiet_enough & ~packet_continues & lane_enable;

always @(posedge clk) begin
    if (rst_active) begin
        bist_start <= 1'b0;
        mbist_done <= 1'b0;
    end
    else begin
        bist_start <= request & (bist_start | start_run);
        mbist_done <= request & bist_start & top_bist_done & (&slice_bist_done);
    end
end

assign bist_active = bist_start;

endmodule
