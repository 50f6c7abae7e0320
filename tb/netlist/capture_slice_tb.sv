// ============================================================================
// capture_slice_tb.sv : scan capture of the slice, RTL or netlist
// ============================================================================
`timescale 1ns/1ps

// Built twice. With CAPTURE_RTL the RTL is set to each pattern's loaded
// state and clocked once, and the next state is written out as the
// expected response. Without it the netlist is loaded, captured and
// unloaded through its six chains and compared with that response.
module capture_slice_tb;

`include "capture_design.svh"

localparam real HALF_PERIOD_NS = 2.5;

logic                  clk   = 1'b0;
logic                  start = 1'b0;
logic [INPUT_BITS-1:0] inputs [0:PATTERNS-1];
int                    pattern_now;
string                 directory;
wire                   scan_en;
wire  [5:0]            scan_in;
wire  [5:0]            scan_out;

wire [INPUT_BITS-1:0] applied = inputs[pattern_now < PATTERNS ? pattern_now : PATTERNS - 1];

// ============================================================================
// Slice
// ============================================================================

// test_mode stays at 1, as the top's TAP holds it in shift and capture.
thp_slice dut (
    .clk          (clk),
    .rst_n        (applied[0]),
    .clk_en       (applied[1]),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (applied[2]),
    .ing_cmd      (applied[4:3]),
    .ing_group    (applied[9:5]),
    .ing_engine   (applied[12:10]),
    .ing_data     (applied[76:13]),
    .ing_slice    (applied[78:77]),
    .ing_credit   (),
    .bist_start   (applied[79]),
    .bist_done    (),
    .bist_fail    (),
    .busy         (),
    .hin_valid    (applied[80]),
    .hin_kind     (applied[82:81]),
    .hin_profile  (applied[84:83]),
    .hin_u_re     (applied[99:85]),
    .hin_u_im     (applied[114:100]),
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
assign scan_in = 6'd0;

`include "capture_rtl.svh"

`else

// ============================================================================
// Netlist: load, capture and unload through the chains
// ============================================================================

wire capture_setup;
wire done;
wire passed;

always #(HALF_PERIOD_NS) clk = ~clk;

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

initial begin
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
