// ============================================================================
// reset_top_tb.sv : control outputs after reset from an unknown state
// ============================================================================
`timescale 1ns/1ps

module reset_top_tb;

localparam real CLK_PERIOD_NS = 0.8889;
localparam real TCK_HALF_NS   = 10.0;
localparam int  RESET_CYCLES  = 16;
localparam real TRST_NS       = 20.0;
localparam int  CHECK_CYCLES  = 400;

localparam logic [31:0] IDCODE = 32'h10701001;

// Every register, latch and memory word starts unknown, as Icarus leaves
// them, and only the resets may make the outputs known. Both resets start
// inactive, so that their assertion is an edge that asynchronous clears see.
logic         clk         = 1'b0;
logic         rst_n       = 1'b1;
logic         jtag_tck    = 1'b0;
logic         jtag_tms    = 1'b1;
logic         jtag_tdi    = 1'b0;
logic         jtag_trst_n = 1'b1;
wire          in_ready;
wire          ifft_valid;
wire          ifft_first;
wire [255:0]  ifft_data;
wire [23:0]   scan_out;
wire          jtag_tdo;

initial begin
    forever begin
        #(CLK_PERIOD_NS / 2.0);
        clk = ~clk;
    end
end

initial begin
    #3.1;
    forever #(TCK_HALF_NS) jtag_tck = ~jtag_tck;
end

thp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_data     (64'd0),
    .in_cfg      (1'b0),
    .in_last     (1'b0),
    .in_ready    (in_ready),
    .ifft_valid  (ifft_valid),
    .ifft_first  (ifft_first),
    .ifft_data   (ifft_data),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
);

// ============================================================================
// Checks
// ============================================================================

int   failures     = 0;
int   reset_checks = 0;
int   after_checks = 0;
int   data_unknown = 0;
int   ready_cycles = 0;
logic checking     = 1'b0;
logic in_reset     = 1'b1;

task automatic report(input string message);
    if (failures < 20)
        $display("%0.3f ns: %s", $realtime, message);
    failures++;
endtask

// The outputs are judged on the falling edge, half a cycle after the
// registers behind them have moved.
always @(negedge clk) begin
    if (in_reset && checking) begin
        reset_checks++;
        if (in_ready !== 1'b0)
            report($sformatf("in_ready is %b during the core reset", in_ready));
    end
    if (!in_reset) begin
        after_checks++;
        if ($isunknown(in_ready))
            report($sformatf("in_ready is %b after reset", in_ready));
        if ($isunknown(ifft_valid))
            report($sformatf("ifft_valid is %b after reset", ifft_valid));
        if ($isunknown(ifft_first))
            report($sformatf("ifft_first is %b after reset", ifft_first));
        if ($isunknown(ifft_data))
            data_unknown++;
        if (in_ready === 1'b1)
            ready_cycles++;
    end
end

always @(posedge jtag_tck) begin
    if (jtag_trst_n && $isunknown(jtag_tdo))
        report($sformatf("jtag_tdo is %b after the TAP reset", jtag_tdo));
end

// ============================================================================
// TAP access
// ============================================================================

task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
endtask

// ============================================================================
// Sequence
// ============================================================================

initial begin
    logic        tdo;
    logic [31:0] idcode;

    // Both resets asserted together, between clock edges; in_ready must be
    // low from the next falling edge on.
    #(CLK_PERIOD_NS * 1.25);
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    checking    = 1'b1;

    // jtag_trst_n for its minimum, released on a falling TCK edge
    fork
        begin
            #(TRST_NS);
            @(negedge jtag_tck);
            jtag_tms    = 1'b0;
            jtag_trst_n = 1'b1;
        end
        begin
            repeat (RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            in_reset = 1'b0;
        end
    join

    // IDCODE read, with TDO driven
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
        tap_step(i == 31, 1'b0, tdo);
        idcode[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (idcode !== IDCODE)
        report($sformatf("IDCODE reads %h after reset", idcode));

    while (after_checks < CHECK_CYCLES)
        @(posedge clk);

    $display("checks: %0d cycles in reset, %0d after it; in_ready high in %0d, parked at the end: %0s",
             reset_checks, after_checks, ready_cycles, in_ready === 1'b0 ? "yes" : "no");
    $display("ifft_data unknown in %0d of %0d cycles after reset", data_unknown, after_checks);
    $display("control outputs at the end: in_ready %b ifft_valid %b ifft_first %b jtag_tdo %b",
             in_ready, ifft_valid, ifft_first, jtag_tdo);
    if (ready_cycles == 0)
        report("in_ready never rose after the reset");
    if (failures == 0)
        $display("RESET X PASS");
    else
        $display("RESET X FAIL: %0d unknown or wrong control outputs", failures);
    $finish;
end

endmodule
