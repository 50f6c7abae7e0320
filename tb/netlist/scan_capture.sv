// ============================================================================
// scan_capture.sv : load, capture and unload of scan patterns
// ============================================================================
`timescale 1ns/1ps

module scan_capture #(
    parameter int CHAINS   = 24,
    parameter int LENGTH   = 837,
    parameter int PATTERNS = 8,
    parameter int REPORTED = 20
) (
    input  logic              clk,
    input  logic              start,
    output logic              scan_en,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output int                pattern,
    output logic              setup,
    output logic              done,
    output logic              passed
);

logic [CHAINS-1:0] load_bits   [0:PATTERNS*LENGTH-1];
logic [CHAINS-1:0] expect_bits [0:PATTERNS*LENGTH-1];
logic [CHAINS-1:0] mask_bits   [0:PATTERNS*LENGTH-1];
int                compared    [0:PATTERNS-1];
int                mismatches  [0:PATTERNS-1];
int                reported;
string             directory;

initial begin
    scan_en = 1'b1;
    scan_in = '0;
    pattern = 0;
    setup   = 1'b0;
    done    = 1'b0;
    passed  = 1'b0;
end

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

// ============================================================================
// Unload compare
// ============================================================================

// Sampled at a falling edge: the chain ends hold the state after the last
// rising edge, so cycle t of an unload shows the flop t places from the end.
task automatic compare(input int p, input int t);
    logic [CHAINS-1:0] difference;
    difference = (scan_out ^ expect_bits[p*LENGTH+t]) & mask_bits[p*LENGTH+t];
    compared[p] += $countones(mask_bits[p*LENGTH+t]);
    for (int c = 0; c < CHAINS; c++) begin
        if (difference[c]) begin
            mismatches[p]++;
            if (reported < REPORTED) begin
                $display("mismatch pattern %0d chain %0d cycle %0d read %b expected %b",
                         p, c, t, scan_out[c], expect_bits[p*LENGTH+t][c]);
                reported++;
            end
        end
    end
endtask

// ============================================================================
// Sequence
// ============================================================================

// Pattern p is shifted in while pattern p-1 is shifted out. Between them
// one rising edge with scan_en low captures, and setup asks the testbench
// to present the pattern's memory read data before that edge. The pattern
// number, which selects the primary inputs, changes only on falling edges
// so that it never races the capture edge.
initial begin : run
    int total_compared;
    int total_mismatches;

    wait (start);
    if (!$value$plusargs("capture_dir=%s", directory))
        $fatal(1, "SCAN CAPTURE FAIL: no +capture_dir given");
    $readmemh(pattern_file("scan_load.mem"), load_bits);
    $readmemh(pattern_file("scan_expect.mem"), expect_bits);
    $readmemh(pattern_file("scan_mask.mem"), mask_bits);
    reported = 0;
    for (int p = 0; p < PATTERNS; p++) begin
        compared[p]   = 0;
        mismatches[p] = 0;
    end

    for (int p = 0; p <= PATTERNS; p++) begin
        for (int t = 0; t < LENGTH; t++) begin
            @(negedge clk);
            pattern = p;
            scan_en = 1'b1;
            if (p > 0)
                compare(p - 1, t);
            scan_in = p < PATTERNS ? load_bits[p*LENGTH+t] : '0;
        end
        if (p < PATTERNS) begin
            @(negedge clk);
            scan_en = 1'b0;
            setup   = 1'b1;
            @(posedge clk);
            setup   = 1'b0;
        end
    end

    total_compared   = 0;
    total_mismatches = 0;
    for (int p = 0; p < PATTERNS; p++) begin
        $display("pattern %0d  compared %6d  mismatches %6d  %s", p, compared[p], mismatches[p],
                 mismatches[p] == 0 && compared[p] > 0 ? "pass" : "FAIL");
        total_compared   += compared[p];
        total_mismatches += mismatches[p];
    end
    $display("patterns %0d, chains %0d of up to %0d flops, %0d bits compared, %0d mismatches",
             PATTERNS, CHAINS, LENGTH, total_compared, total_mismatches);
    passed = total_mismatches == 0 && total_compared > 0;
    for (int p = 0; p < PATTERNS; p++)
        if (compared[p] == 0)
            passed = 1'b0;
    done = 1'b1;
end

endmodule
