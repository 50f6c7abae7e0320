// ============================================================================
// capture_top_tb.sv : scan capture of the top, RTL or netlist
// ============================================================================
`timescale 1ns/1ps

// Built twice, as the slice's capture testbench is. In the netlist the TAP
// sets test_mode through SCAN_MODE; in the RTL test_mode is held as a
// fixed register of the loaded state.
module capture_top_tb;

`include "capture_design.svh"

localparam real CLK_HALF_NS = 2.5;
localparam real TCK_HALF_NS = 10.0;
localparam real TRST_NS     = 20.0;

localparam logic [3:0] IR_SCAN_MODE = 4'b0010;

logic                  clk         = 1'b0;
logic                  jtag_tck    = 1'b0;
logic                  jtag_tms    = 1'b1;
logic                  jtag_tdi    = 1'b0;
logic                  jtag_trst_n = 1'b1;
logic                  start       = 1'b0;
logic [INPUT_BITS-1:0] inputs [0:PATTERNS-1];
int                    pattern_now;
string                 directory;
wire                   jtag_tdo;
wire                   scan_en;
wire  [23:0]           scan_in;
wire  [23:0]           scan_out;

wire [INPUT_BITS-1:0] applied = inputs[pattern_now < PATTERNS ? pattern_now : PATTERNS - 1];

// ============================================================================
// Top
// ============================================================================

thp_top dut (
    .clk         (clk),
    .rst_n       (applied[0]),
    .in_valid    (applied[1]),
    .in_data     (applied[65:2]),
    .in_cfg      (applied[66]),
    .in_last     (applied[67]),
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

// ============================================================================
// Pattern files
// ============================================================================

function automatic string pattern_file(input string name);
    int handle;
    handle = $fopen({directory, "/", name}, "r");
    if (handle == 0)
        $fatal(1, "SCAN CAPTURE FAIL: missing %s/%s", directory, name);
    $fclose(handle);
    return {directory, "/", name};
endfunction

initial begin
    if (!$value$plusargs("capture_dir=%s", directory))
        $fatal(1, "SCAN CAPTURE FAIL: no +capture_dir given");
    $readmemh(pattern_file("inputs.mem"), inputs);
    $readmemh(pattern_file("sram.mem"), sram_words);
end

`ifdef CAPTURE_RTL

assign scan_en = 1'b0;
assign scan_in = 24'd0;

`include "capture_rtl.svh"

`else

// ============================================================================
// Netlist: load, capture and unload through the chains
// ============================================================================

wire capture_setup;
wire done;
wire passed;

always #(CLK_HALF_NS) clk = ~clk;

initial begin
    #3.1;
    forever #(TCK_HALF_NS) jtag_tck = ~jtag_tck;
end

scan_capture #(
    .CHAINS   (CHAINS),
    .LENGTH   (LENGTH),
    .PATTERNS (PATTERNS)
) u_capture (
    .clk      (clk),
    .start    (start),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .pattern  (pattern_now),
    .setup    (capture_setup),
    .done     (done),
    .passed   (passed)
);

// The macros' read registers are set after the last shift edge, since the
// shift itself reads the memories at addresses that the chains pass by.
always @(posedge capture_setup)
    sram_deposit(pattern_now);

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

initial begin
    logic captured_mode;

    // TAP reset, then SCAN_MODE loaded with 1 and read back
    jtag_trst_n = 1'b0;
    #(TRST_NS);
    @(negedge jtag_tck);
    jtag_tms    = 1'b0;
    jtag_trst_n = 1'b1;
    @(posedge jtag_tck);
    tap_ir(IR_SCAN_MODE);
    tap_dr_bit(1'b1, captured_mode);
    tap_dr_bit(1'b1, captured_mode);
    if (captured_mode !== 1'b1)
        $fatal(1, "SCAN CAPTURE FAIL: test_mode reads %b after SCAN_MODE", captured_mode);

    repeat (4) @(posedge clk);
    @(negedge clk);
    start = 1'b1;
    wait (done);
    if (passed) begin
        $display("SCAN CAPTURE PASS");
        $finish;
    end
    else begin
        $fatal(1, "SCAN CAPTURE FAIL");
    end
end

`endif

endmodule
