// ============================================================================
// scan_slice_tb.sv : scan shift through the slice netlist's six chains
// ============================================================================
`timescale 1ns/1ps

module scan_slice_tb;

localparam real HALF_PERIOD_NS = 2.5;

logic        clk       = 1'b0;
logic        scan_en   = 1'b0;
logic        test_mode = 1'b0;
logic        start     = 1'b0;
wire  [5:0]  scan_in;
wire  [5:0]  scan_out;
wire         done;
wire         passed;

always #(HALF_PERIOD_NS) clk = ~clk;

// ============================================================================
// Slice netlist
// ============================================================================

// Functional inputs stay at 0, with the root gate's enable among them, so
// that only test_mode can open the gate.
thp_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .clk_en       (1'b0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (1'b0),
    .ing_cmd      (2'd0),
    .ing_group    (5'd0),
    .ing_engine   (3'd0),
    .ing_data     (64'd0),
    .ing_slice    (2'd0),
    .ing_credit   (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .busy         (),
    .hin_valid    (1'b0),
    .hin_kind     (2'd0),
    .hin_profile  (2'd0),
    .hin_u_re     (15'd0),
    .hin_u_im     (15'd0),
    .hout_valid   (),
    .hout_kind    (),
    .hout_profile (),
    .hout_u_re    (),
    .hout_u_im    (),
    .res_valid    (),
    .res_engine   (),
    .res_parity   (),
    .res_pair     (),
    .res_data     ()
);

scan_checker #(
    .CHAINS (6)
) u_checker (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
);

// ============================================================================
// Sequence
// ============================================================================

initial begin
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    start   = 1'b1;
    wait (done);
    if (passed) begin
        $display("SCAN SHIFT PASS");
        $finish;
    end
    else begin
        $fatal(1, "SCAN SHIFT FAIL");
    end
end

endmodule
