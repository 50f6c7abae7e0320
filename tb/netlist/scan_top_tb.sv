// ============================================================================
// scan_top_tb.sv : scan shift through the top netlist's 24 chains
// ============================================================================
`timescale 1ns/1ps

module scan_top_tb;

localparam real CLK_HALF_NS  = 2.5;
localparam real TCK_HALF_NS  = 10.0;
localparam int  RESET_CYCLES = 16;
localparam real TRST_NS      = 20.0;

localparam logic [3:0] IR_SCAN_MODE = 4'b0010;

logic         clk         = 1'b0;
logic         rst_n       = 1'b0;
logic         scan_en     = 1'b0;
logic         jtag_tck    = 1'b0;
logic         jtag_tms    = 1'b1;
logic         jtag_tdi    = 1'b0;
logic         jtag_trst_n = 1'b0;
logic         start       = 1'b0;
wire          jtag_tdo;
wire  [23:0]  scan_in;
wire  [23:0]  scan_out;
wire          done;
wire          passed;

always #(CLK_HALF_NS) clk = ~clk;

initial begin
    #3.1;
    forever #(TCK_HALF_NS) jtag_tck = ~jtag_tck;
end

// ============================================================================
// Top netlist
// ============================================================================

thp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_data     (64'd0),
    .in_cfg      (1'b0),
    .in_last     (1'b0),
    .in_ready    (),
    .ifft_valid  (),
    .ifft_first  (),
    .ifft_data   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
);

scan_checker #(
    .CHAINS (24)
) u_checker (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
);

// ============================================================================
// TAP access
// ============================================================================

// One TCK cycle: drive on the falling edge, sample TDO on the rising edge
task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
endtask

// From Run-Test/Idle through an instruction scan back to Run-Test/Idle
task automatic tap_ir(input logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
        tap_step(i == 3, code[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
endtask

// From Run-Test/Idle through a one-bit data scan back to Run-Test/Idle
task automatic tap_dr_bit(input logic din, output logic dout);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, din, dout);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
endtask

// ============================================================================
// Sequence
// ============================================================================

initial begin
    logic captured;

    // Both resets at their minimum lengths
    #(TRST_NS);
    @(negedge jtag_tck);
    jtag_tms    = 1'b0;
    jtag_trst_n = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // SCAN_MODE, then read back to see test_mode at 1
    @(posedge jtag_tck);
    tap_ir(IR_SCAN_MODE);
    tap_dr_bit(1'b1, captured);
    tap_dr_bit(1'b1, captured);
    if (captured !== 1'b1)
        $fatal(1, "SCAN SHIFT FAIL: test_mode reads %b after SCAN_MODE", captured);
    $display("test_mode set through SCAN_MODE at %0.1f ns", $realtime);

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
