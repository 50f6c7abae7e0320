// ============================================================================
// thp_sync_tck.v : two-flop synchronizer with asynchronous clear
// ============================================================================

module thp_sync_tck (
    input  wire clk,
    input  wire clear_n,
    input  wire d,
    output reg  q
);

reg first_stage;

always @(posedge clk or negedge clear_n) begin
    if (~clear_n) begin
        first_stage <= 1'b0;
        q <= 1'b0;
    end
    else begin
        first_stage <= d;
        q <= first_stage;
    end
end

endmodule
