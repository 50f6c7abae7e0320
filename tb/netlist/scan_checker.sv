// ============================================================================
// scan_checker.sv : flush and pattern check of parallel scan chains
// ============================================================================
`timescale 1ns/1ps

module scan_checker #(
    parameter int CHAINS     = 24,
    parameter int MAX_LENGTH = 2048
) (
    input  logic              clk,
    input  logic              start,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out,
    output logic              done,
    output logic              passed
);

localparam int FLUSH   = MAX_LENGTH + 8;
localparam int WINDOW  = MAX_LENGTH + 8;
localparam int PATTERN = 2 * MAX_LENGTH + 64;
localparam int CYCLES  = FLUSH + 1 + WINDOW + PATTERN;

logic [CHAINS-1:0] driven  [0:CYCLES-1];
logic [CHAINS-1:0] sampled [0:CYCLES-1];
int                length  [0:CHAINS-1];
int                errors  [0:CHAINS-1];
logic              odd     [0:CHAINS-1];

initial begin
    scan_in = '0;
    done    = 1'b0;
    passed  = 1'b0;
end

// ============================================================================
// Stimulus and sampling
// ============================================================================

// Each falling edge first samples the chain ends, which hold the state after
// the last rising edge, and then drives the bit for the next rising edge. A
// chain of N flops shows at falling edge k the bit driven at edge k - N.
task automatic step(input int k, input logic [CHAINS-1:0] value);
    @(negedge clk);
    sampled[k] = scan_out;
    driven[k]  = value;
    scan_in    = value;
endtask

initial begin : run
    int   pulse;
    int   pattern_start;
    int   longest;
    int   shortest;
    int   failures;
    logic [CHAINS-1:0] baseline;
    logic [CHAINS-1:0] value;

    wait (start);

    // Flush with zeros, then a single one in every chain
    for (int k = 0; k < FLUSH; k++)
        step(k, '0);
    pulse = FLUSH;
    step(pulse, '1);
    for (int k = pulse + 1; k <= pulse + WINDOW; k++)
        step(k, '0);

    // Random pattern
    pattern_start = pulse + WINDOW + 1;
    for (int k = pattern_start; k < CYCLES; k++) begin
        for (int c = 0; c < CHAINS; c++)
            value[c] = 1'($urandom);
        step(k, value);
    end

    // Length of each chain: first falling edge after the pulse at which the
    // end leaves the value that the flush left there
    baseline = sampled[pulse];
    for (int c = 0; c < CHAINS; c++) begin
        length[c] = -1;
        if (!$isunknown(baseline[c])) begin
            for (int k = pulse + 1; k <= pulse + WINDOW; k++) begin
                if (sampled[k][c] !== baseline[c]) begin
                    length[c] = k - pulse;
                    break;
                end
            end
        end
    end

    // Every sampled bit against the bit driven one chain length earlier,
    // inverted when the chain has an odd number of flops
    failures = 0;
    longest  = 0;
    shortest = MAX_LENGTH + 1;
    for (int c = 0; c < CHAINS; c++) begin
        errors[c] = 0;
        odd[c]    = length[c] > 0 ? 1'(length[c] % 2) : 1'b0;
        if (length[c] > 0) begin
            if (baseline[c] !== odd[c])
                errors[c]++;
            for (int k = pattern_start; k < CYCLES; k++)
                if (sampled[k][c] !== (driven[k - length[c]][c] ^ odd[c]))
                    errors[c]++;
            if (length[c] > longest)
                longest = length[c];
            if (length[c] < shortest)
                shortest = length[c];
        end
        if (length[c] <= 0 || errors[c] != 0)
            failures++;
        if (length[c] <= 0)
            $display("chain %2d  length  none  the flushed one did not come out within %0d cycles  FAIL",
                     c, WINDOW);
        else
            $display("chain %2d  length %5d  %s  errors %5d  %s", c, length[c],
                     odd[c] ? "inverting    " : "non-inverting", errors[c], errors[c] == 0 ? "pass" : "FAIL");
    end

    $display("chains %0d, lengths %0d to %0d, %0d shift cycles, %0d pattern bits per chain",
             CHAINS, shortest, longest, CYCLES, CYCLES - pattern_start);
    passed = failures == 0;
    done   = 1'b1;
end

endmodule
