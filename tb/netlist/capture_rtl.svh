// ============================================================================
// capture_rtl.svh : one RTL clock from each loaded state
// ============================================================================

// Each line of the load file is one run, with the inputs and memory read
// data of pattern run % PATTERNS. The file names and the number of runs
// come from the plusargs load, out and runs. A state is written in pieces
// of 4096 bits, most significant first, to stay within the simulator's
// limit on the width of a $fwrite argument.
localparam int PIECE  = 4096;
localparam int PIECES = (STATE_BITS + PIECE - 1) / PIECE;

logic [STATE_BITS-1:0]   loaded [0:RUNS-1];
logic [STATE_BITS-1:0]   captured;
logic [PIECES*PIECE-1:0] padded;

initial begin
    string load_name;
    string out_name;
    int    runs;
    int    out;

    #1;
    if (!$value$plusargs("load=%s", load_name) || !$value$plusargs("out=%s", out_name)
            || !$value$plusargs("runs=%d", runs))
        $fatal(1, "SCAN CAPTURE FAIL: +load, +out and +runs are needed");
    if (runs > RUNS)
        $fatal(1, "SCAN CAPTURE FAIL: %0d runs asked, room for %0d", runs, RUNS);
    $readmemh(pattern_file(load_name), loaded);
    out = $fopen({directory, "/", out_name}, "w");

    for (int run = 0; run < runs; run++) begin
        pattern_now = run % PATTERNS;
        #1;
        state_load(loaded[run]);
        sram_deposit(pattern_now);
        #1;
        clk = 1'b1;
        #1;
        state_read(captured);
        padded = '0;
        padded[STATE_BITS-1:0] = captured;
        for (int piece = PIECES - 1; piece >= 0; piece--)
            $fwrite(out, "%h", padded[piece*PIECE +: PIECE]);
        $fwrite(out, "\n");
        clk = 1'b0;
        #1;
    end

    $fclose(out);
    $display("RTL CAPTURE DONE %0d runs of %0d state bits", runs, STATE_BITS);
    $finish;
end
