// ============================================================================
// thp_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module thp_tb;

// ============================================================================
// Sizes and codes
// ============================================================================

localparam int MAX_WORDS    = 131072;
localparam int MAX_SYMBOLS  = 4096;
localparam int MAX_BEATS    = 131072;
localparam int MAX_VARIANTS = 8;
localparam int MAX_EVENTS   = 1024;

localparam int KIND_CORE_RESET  = 1;
localparam int KIND_TAP_SCAN    = 2;
localparam int KIND_WAIT_PARKED = 3;
localparam int KIND_WAIT_DRAIN  = 4;
localparam int KIND_POLL_MBIST  = 5;
localparam int KIND_POLL_LANE   = 6;
localparam int KIND_WAIT_CYCLES = 7;
localparam int KIND_TAP_ABORT   = 8;
localparam int KIND_XFER_RESET  = 9;
localparam int KIND_BOTH_RESET  = 10;
localparam int KIND_TMS_RESET   = 11;
localparam int KIND_MODE_RESET  = 12;
localparam int KIND_STATUS_CLEAR = 13;

localparam logic [3:0] IR_MBIST_RUN    = 4'b0011;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
localparam logic [3:0] IR_LANE_STATUS  = 4'b0101;
localparam logic [31:0] IDCODE         = 32'h10701001;

localparam int RESET_CYCLES    = 16;
localparam int INITIAL_RESET   = 24;
localparam int RESET_QUIET     = 8;
localparam real TCK_HALF_NS    = 10.0;
localparam real TRST_NS        = 20.0;

localparam int TAP_TLR       = 0;
localparam int TAP_RTI       = 1;
localparam int TAP_SEL_DR    = 2;
localparam int TAP_CAP_DR    = 3;
localparam int TAP_SHIFT_DR  = 4;
localparam int TAP_EXIT1_DR  = 5;
localparam int TAP_PAUSE_DR  = 6;
localparam int TAP_EXIT2_DR  = 7;
localparam int TAP_UPDATE_DR = 8;
localparam int TAP_SEL_IR    = 9;
localparam int TAP_CAP_IR    = 10;
localparam int TAP_SHIFT_IR  = 11;
localparam int TAP_EXIT1_IR  = 12;
localparam int TAP_PAUSE_IR  = 13;
localparam int TAP_EXIT2_IR  = 14;
localparam int TAP_UPDATE_IR = 15;

// ============================================================================
// Design under test
// ============================================================================

logic         clk         = 1'b0;
logic         rst_n       = 1'b1;
logic         in_valid    = 1'b0;
logic [63:0]  in_data     = 64'd0;
logic         in_cfg      = 1'b0;
logic         in_last     = 1'b0;
wire          in_ready;
wire          ifft_valid;
wire          ifft_first;
wire [255:0]  ifft_data;
logic         scan_en     = 1'b0;
logic [23:0]  scan_in     = 24'd0;
wire  [23:0]  scan_out;
logic         jtag_tck    = 1'b0;
logic         jtag_tms    = 1'b1;
logic         jtag_tdi    = 1'b0;
logic         jtag_trst_n = 1'b1;
wire          jtag_tdo;

thp_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_cfg      (in_cfg),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .ifft_valid  (ifft_valid),
    .ifft_first  (ifft_first),
    .ifft_data   (ifft_data),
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
// Vectors
// ============================================================================

logic [79:0]  stream_mem [0:MAX_WORDS-1];
logic [15:0]  chain_mem  [0:MAX_SYMBOLS-1];
logic [319:0] event_mem  [0:MAX_EVENTS-1];
logic [31:0]  meta_mem   [0:7];
logic [255:0] expect_mem [0:MAX_BEATS-1];

string  test_name;
string  case_dir;
int     word_count;
int     symbol_count;
int     ambiguous_count;
int     event_count;
int     run_flags;
int     window_first;
int     window_symbols;
longint watchdog_cycles;
int     fault_bit;
logic [32:0] fault_mask;
logic   fault_expected;

// Per-symbol decode of chain.hex
int     symbol_code    [0:MAX_SYMBOLS-1];
int     symbol_segment [0:MAX_SYMBOLS-1];
logic   symbol_switch  [0:MAX_SYMBOLS-1];
int     symbol_bit     [0:MAX_SYMBOLS-1];

// ============================================================================
// Failure reporting
// ============================================================================

logic   failed = 1'b0;
logic   trace  = 1'b0;
longint cycle  = 0;

task automatic fail(input string reason);
    if (!failed) begin
        failed = 1'b1;
        $display("cycle %0d, time %0.3f ns", cycle, $realtime);
        $display("BENCH FAIL %s", reason);
        $finish;
    end
endtask

// ============================================================================
// Clocks
// ============================================================================

real period_ns;
real high_ns;
real low_ns;

initial begin
    period_ns = 0.8889;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
        #(low_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
    end
end

// TCK runs free at 20 ns, offset so that its edges drift against clk.
initial begin
    #3.1;
    forever begin
        #(TCK_HALF_NS);
        jtag_tck = 1'b1;
        #(TCK_HALF_NS);
        jtag_tck = 1'b0;
    end
end

always @(posedge clk) cycle <= cycle + 1;

// ============================================================================
// Loading
// ============================================================================

function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
        return 1'b0;
    $fclose(handle);
    return 1'b1;
endfunction

task automatic load_vectors;
    string path;
    int    ambiguous;
    int    variants;

    path = {case_dir, "/", test_name, "/meta.hex"};
    if (!file_exists(path))
        fail({"no vectors at ", path});
    for (int i = 0; i < 8; i++)
        meta_mem[i] = 32'd0;
    $readmemh(path, meta_mem, 0, 7);
    word_count      = meta_mem[0];
    symbol_count    = meta_mem[1];
    ambiguous_count = meta_mem[2];
    event_count     = meta_mem[3];
    run_flags       = meta_mem[4];
    window_first    = meta_mem[5];
    window_symbols  = meta_mem[6];
    watchdog_cycles = longint'(meta_mem[7]);

    if (word_count > MAX_WORDS || symbol_count > MAX_SYMBOLS || event_count > MAX_EVENTS
        || ambiguous_count > 3 || (symbol_count * 30) << ambiguous_count > MAX_BEATS)
        fail("vectors exceed the bench sizes");

    if (word_count > 0)
        $readmemh({case_dir, "/", test_name, "/stream.hex"}, stream_mem, 0, word_count - 1);
    if (event_count > 0)
        $readmemh({case_dir, "/", test_name, "/events.hex"}, event_mem, 0, event_count - 1);
    if (symbol_count > 0) begin
        $readmemh({case_dir, "/", test_name, "/chain.hex"}, chain_mem, 0, symbol_count - 1);
        variants = 1 << ambiguous_count;
        for (int v = 0; v < variants; v++) begin
            if (ambiguous_count == 0)
                path = {case_dir, "/", test_name, "/expect.hex"};
            else
                path = $sformatf("%s/%s/expect_%0d.hex", case_dir, test_name, v);
            if (!file_exists(path))
                fail({"missing ", path});
            $readmemh(path, expect_mem, v * symbol_count * 30, (v + 1) * symbol_count * 30 - 1);
        end
    end

    ambiguous = 0;
    for (int i = 0; i < symbol_count; i++) begin
        symbol_code[i]    = int'(chain_mem[i][3:0]);
        symbol_switch[i]  = chain_mem[i][4];
        symbol_segment[i] = int'(chain_mem[i][15:8]);
        symbol_bit[i]     = ambiguous;
        if (symbol_code[i] == 2)
            ambiguous++;
    end
endtask

// Event fields
function automatic logic [63:0]  event_din    (input int e); return event_mem[e][319:256]; endfunction
function automatic int           event_trigger(input int e); return event_mem[e][255:224]; endfunction
function automatic logic [31:0]  event_hold   (input int e); return event_mem[e][223:192]; endfunction
function automatic int           event_kind   (input int e); return int'(event_mem[e][191:184]); endfunction
function automatic logic [7:0]   event_flags  (input int e); return event_mem[e][183:176]; endfunction
function automatic int           event_delay  (input int e); return int'(event_mem[e][175:160]); endfunction
function automatic int           event_arg    (input int e); return int'(event_mem[e][159:144]); endfunction
function automatic int           event_length (input int e); return int'(event_mem[e][143:128]); endfunction
function automatic logic [63:0]  event_mask   (input int e); return event_mem[e][127:64]; endfunction
function automatic logic [63:0]  event_value  (input int e); return event_mem[e][63:0]; endfunction

// ============================================================================
// Shared state between the processes
// ============================================================================

logic   loaded           = 1'b0;
logic   event_done [0:MAX_EVENTS-1];
int     framer_at        = 0;
logic   framer_done      = 1'b0;
logic   sequencer_done   = 1'b0;
realtime last_take_time  = 0;

// Reset requests from the sequencer, applied on the falling clk edge
logic   reset_request    = 1'b0;
int     reset_length     = 0;
int     reset_resume     = 0;
logic   reset_offer      = 1'b0;
logic   reset_with_tap   = 1'b0;
int     reset_event      = -1;
logic   reset_active     = 1'b0;
int     reset_left       = 0;

// Output checker state
int     segment          = 0;
int     symbols_done     = 0;
int     symbols_started  = 0;
logic   switch_chained   = 1'b0;

// ============================================================================
// Framer and reset driver (falling clk edge)
// ============================================================================

localparam int FRAMER_ARRIVE = 0;
localparam int FRAMER_IDLE   = 1;
localparam int FRAMER_OFFER  = 2;
localparam int FRAMER_RESET  = 3;
localparam int FRAMER_END    = 4;

int   framer_state = FRAMER_ARRIVE;
int   framer_word  = 0;
int   idle_left    = 0;
logic handshake    = 1'b0;

// Events come in trigger order and none holds a word before its trigger, so
// the search stops at the first event triggered after the word.
int first_pending = 0;

function automatic logic word_held(input int word);
    while (first_pending < event_count && event_done[first_pending])
        first_pending++;
    for (int e = first_pending; e < event_count && event_trigger(e) <= word; e++)
        if (!event_done[e] && event_hold(e) <= word)
            return 1'b1;
    return 1'b0;
endfunction

task automatic present_word(input int word);
    in_valid = 1'b1;
    in_data  = stream_mem[word][63:0];
    in_last  = stream_mem[word][64];
    in_cfg   = stream_mem[word][65];
endtask

task automatic withdraw_word;
    in_valid = 1'b0;
    in_data  = 64'd0;
    in_last  = 1'b0;
    in_cfg   = 1'b0;
endtask

always @(posedge clk) begin
    handshake = rst_n & in_valid & in_ready;
    if (trace && rst_n && in_valid)
        $display("trace: word %0d %s in cycle %0d", framer_word, in_ready ? "taken" : "held", cycle);
end

// Full-load spans: a word flagged in the stream must be taken in the cycle
// in which it is first offered. Each hold is listed, and the run fails at
// its end.
int    ready_holds = 0;
int    held_word   = -1;
int    held_cycles = 0;
string first_hold  = "";

always @(posedge clk) begin
    if (loaded && rst_n && in_valid && stream_mem[framer_word][66]) begin
        if (!in_ready) begin
            held_word   = framer_word;
            held_cycles = held_cycles + 1;
        end else if (held_cycles > 0) begin
            $display("in_ready held word %0d of segment %0d for %0d cycles", held_word, segment, held_cycles);
            if (ready_holds == 0)
                first_hold = $sformatf("word %0d of segment %0d for %0d cycles", held_word, segment, held_cycles);
            ready_holds = ready_holds + 1;
            held_cycles = 0;
        end
    end
end

always @(negedge clk) begin
    if (loaded && !failed) begin
        logic taken;
        taken = handshake;

        // Reset pins
        if (reset_request) begin
            reset_request = 1'b0;
            rst_n         = 1'b0;
            if (reset_with_tap)
                jtag_trst_n = 1'b0;
            reset_active  = 1'b1;
            reset_left    = reset_length;
            taken         = 1'b0;
            framer_word   = reset_resume;
            framer_at     = reset_resume;
            if (reset_offer && reset_resume < word_count) begin
                present_word(reset_resume);
                framer_state = FRAMER_OFFER;
            end else begin
                withdraw_word();
                framer_state = FRAMER_RESET;
            end
        end else if (reset_active) begin
            reset_left = reset_left - 1;
            if (reset_left == 0) begin
                rst_n        = 1'b1;
                reset_active = 1'b0;
                if (reset_event >= 0)
                    event_done[reset_event] = 1'b1;
            end
        end

        // Word taken on the last rising edge
        if (taken && framer_state == FRAMER_OFFER) begin
            last_take_time = $realtime;
            framer_word    = framer_word + 1;
            framer_state   = FRAMER_ARRIVE;
            withdraw_word();
        end

        if (framer_state == FRAMER_RESET && rst_n)
            framer_state = FRAMER_ARRIVE;

        if (framer_state == FRAMER_ARRIVE) begin
            framer_at = framer_word;
            if (framer_word >= word_count) begin
                framer_state = FRAMER_END;
                framer_done  = 1'b1;
            end else if (!word_held(framer_word)) begin
                idle_left = int'(stream_mem[framer_word][79:72]);
                if (idle_left == 0) begin
                    present_word(framer_word);
                    framer_state = FRAMER_OFFER;
                end else begin
                    idle_left    = idle_left - 1;
                    framer_state = FRAMER_IDLE;
                end
            end
        end else if (framer_state == FRAMER_IDLE) begin
            if (idle_left == 0) begin
                present_word(framer_word);
                framer_state = FRAMER_OFFER;
            end else begin
                idle_left = idle_left - 1;
            end
        end
    end
end

// ============================================================================
// Stream and IFFT bus checker (rising clk edge)
// ============================================================================

int      current_symbol  = 0;
int      beat            = 0;
logic    in_symbol       = 1'b0;
int      variant         = 0;
logic    previous_valid  = 1'b0;
longint  previous_start  = 0;
int      reset_cycles    = 0;
logic    initial_reset   = 1'b1;
longint  start_cycle [0:MAX_SYMBOLS-1];
realtime start_time  [0:MAX_SYMBOLS-1];

task automatic skip_to_segment(input int target);
    while (current_symbol < symbol_count && symbol_segment[current_symbol] < target)
        current_symbol++;
    symbols_done = current_symbol;
    if (symbols_started < current_symbol)
        symbols_started = current_symbol;
endtask

task automatic report_beat(input logic [255:0] expected);
    $display("symbol %0d beat %0d variant %0d", current_symbol, beat, variant);
    for (int lane = 0; lane < 8; lane++)
        if (ifft_data[32*lane +: 32] !== expected[32*lane +: 32])
            $display("  tone %0d: expected re %0d im %0d, seen re %0d im %0d",
                     8 * beat + lane,
                     $signed(expected[32*lane +: 16]), $signed(expected[32*lane+16 +: 16]),
                     $signed(ifft_data[32*lane +: 16]), $signed(ifft_data[32*lane+16 +: 16]));
endtask

always @(posedge clk) begin
    if (loaded && !failed) begin
        if (watchdog_cycles != 0 && cycle > watchdog_cycles)
            fail("watchdog: the run did not finish");

        if (!rst_n) begin
            // Core reset
            reset_cycles = reset_cycles + 1;
            if (in_ready && !(initial_reset && reset_cycles <= 2))
                fail("in_ready high while rst_n is low");
            if (!initial_reset && reset_cycles == 1) begin
                segment        = segment + 1;
                in_symbol      = 1'b0;
                previous_valid = 1'b0;
                skip_to_segment(segment);
            end
            // The internal reset reaches the output registers through the
            // synchronizer and the reset registers, so the bus is judged
            // only from the eighth cycle of a reset on.
            if (reset_cycles >= RESET_QUIET && (ifft_valid || ifft_data !== 256'd0))
                fail("IFFT bus active late in a reset");
        end else begin
            reset_cycles  = 0;
            initial_reset = 1'b0;

            if (!ifft_valid) begin
                if (ifft_data !== 256'd0)
                    fail("ifft_data not zero while ifft_valid is low");
                if (ifft_first)
                    fail("ifft_first without ifft_valid");
                if (in_symbol)
                    fail($sformatf("ifft_valid dropped at beat %0d of symbol %0d", beat, current_symbol));
            end else begin
                if (ifft_first) begin
                    int observed;
                    longint gap;
                    if (in_symbol)
                        fail($sformatf("ifft_first at beat %0d of symbol %0d", beat, current_symbol));
                    if (current_symbol >= symbol_count || symbol_segment[current_symbol] != segment)
                        fail("a symbol appeared that the stream does not hold");
                    observed = 0;
                    if (previous_valid) begin
                        gap = cycle - previous_start;
                        if (gap < 30 || (gap < 60 && gap != 30))
                            fail($sformatf("read-out started %0d cycles after the previous one", gap));
                        if (gap < 480 && gap % 30 != 0)
                            fail($sformatf("read-out off the 30-cycle grid (%0d cycles)", gap));
                        observed = (gap == 30) ? 1 : 0;
                    end
                    case (symbol_code[current_symbol])
                        0: if (observed != 0)
                               fail($sformatf("symbol %0d took the slot right after its predecessor, an empty slot was due",
                                              current_symbol));
                        1: if (observed != 1)
                               fail($sformatf("symbol %0d did not take the slot right after its predecessor (read-out %0d cycles after it)",
                                              current_symbol, previous_valid ? cycle - previous_start : -1));
                        2: begin
                               if (observed != 0)
                                   variant = variant | (1 << symbol_bit[current_symbol]);
                               if (observed != 0 && symbol_switch[current_symbol])
                                   switch_chained = 1'b1;
                           end
                        default: ;
                    endcase
                    if (trace)
                        $display("trace: symbol %0d starts in cycle %0d, %0d after the previous, code %0d",
                                 current_symbol, cycle, previous_valid ? cycle - previous_start : -1,
                                 symbol_code[current_symbol]);
                    start_cycle[current_symbol] = cycle;
                    start_time[current_symbol]  = $realtime;
                    previous_start  = cycle;
                    previous_valid  = 1'b1;
                    in_symbol       = 1'b1;
                    beat            = 0;
                    symbols_started = current_symbol + 1;
                end else if (!in_symbol) begin
                    fail("ifft_valid without ifft_first");
                end

                if (!failed) begin
                    logic [255:0] expected;
                    expected = expect_mem[(variant * symbol_count + current_symbol) * 30 + beat];
                    if (ifft_data !== expected) begin
                        report_beat(expected);
                        fail($sformatf("beat %0d of symbol %0d differs from the model", beat, current_symbol));
                    end
                    beat = beat + 1;
                    if (beat == 30) begin
                        in_symbol      = 1'b0;
                        current_symbol = current_symbol + 1;
                        symbols_done   = current_symbol;
                    end
                end
            end
        end
    end
end

// ============================================================================
// TAP driver
// ============================================================================

int      tap_state        = TAP_TLR;

function automatic int tap_next(input int state, input logic tms);
    case (state)
        TAP_TLR:       return tms ? TAP_TLR       : TAP_RTI;
        TAP_RTI:       return tms ? TAP_SEL_DR    : TAP_RTI;
        TAP_SEL_DR:    return tms ? TAP_SEL_IR    : TAP_CAP_DR;
        TAP_CAP_DR:    return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_SHIFT_DR:  return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_EXIT1_DR:  return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:  return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
        TAP_EXIT2_DR:  return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return tms ? TAP_SEL_DR    : TAP_RTI;
        TAP_SEL_IR:    return tms ? TAP_TLR       : TAP_CAP_IR;
        TAP_CAP_IR:    return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_SHIFT_IR:  return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_EXIT1_IR:  return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:  return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
        TAP_EXIT2_IR:  return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:       return tms ? TAP_SEL_DR    : TAP_RTI;
    endcase
endfunction

// One TCK cycle: drive on the falling edge, sample TDO on the rising edge.
task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0)
        fail($sformatf("jtag_tdo is %b outside the shift states (state %0d)", jtag_tdo, tap_state));
    tap_state = tap_next(tap_state, tms);
endtask

task automatic tap_ir(input logic [3:0] code);
    logic       tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
        tap_step(i == 3, code[i], tdo);
        captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
        fail($sformatf("Capture-IR gave %b, 0001 expected", captured));
endtask

// Select-DR to Shift-DR, then length bits; ends in Exit1-DR
task automatic tap_dr_shift(input int length, input logic [63:0] din, output logic [63:0] dout);
    logic tdo;
    dout = 64'd0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(length == 0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, din[i], tdo);
        dout[i] = tdo;
    end
endtask

task automatic tap_dr(input int length, input logic [63:0] din, output logic [63:0] dout);
    logic tdo;
    tap_dr_shift(length, din, dout);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
endtask

// jtag_trst_n low for its minimum, released on a falling TCK edge with TMS
// low, so that the next rising edge is the first TAP cycle after the reset.
task automatic tap_reset_pin;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    tap_release_pin();
endtask

task automatic tap_release_pin;
    realtime start;
    start = $realtime;
    jtag_tms = 1'b1;
    while ($realtime - start < TRST_NS)
        @(negedge jtag_tck);
    jtag_tms    = 1'b0;
    jtag_trst_n = 1'b1;
    tap_state   = TAP_TLR;
endtask

task automatic check_idcode_after_reset;
    logic       tdo;
    logic [63:0] dout;
    // Test-Logic-Reset to Run-Test/Idle on the first edge, then a data scan
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    if (tdo !== 1'b0)
        fail("jtag_tdo not 0 in Test-Logic-Reset");
    tap_state = TAP_RTI;
    tap_dr(32, 64'd0, dout);
    if (dout[31:0] !== IDCODE)
        fail($sformatf("IDCODE after TAP reset reads %h", dout[31:0]));
endtask

// Instruction scan from Capture-IR straight to Exit1-IR, so that Update-IR
// loads the captured 0001.
task automatic tap_ir_captured;
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
endtask

// Instruction scan that stops in Pause-IR after two bits and resumes
// through Exit2-IR.
task automatic tap_ir_paused(input logic [3:0] code);
    logic       tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
        tap_step(i == 1 || i == 3, code[i], tdo);
        captured[i] = tdo;
        if (i == 1) begin
            tap_step(1'b0, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
            tap_step(1'b1, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
        end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
        fail($sformatf("Capture-IR gave %b through Pause-IR, 0001 expected", captured));
endtask

// Data scan that stops in Pause-DR halfway and resumes through Exit2-DR;
// a single-bit scan goes from Exit2-DR to Update-DR.
task automatic tap_dr_paused(input int length, input logic [63:0] din, output logic [63:0] dout);
    logic tdo;
    int   split;
    split = (length > 1) ? length / 2 : 1;
    dout  = 64'd0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
        tap_step(i == split - 1 || i == length - 1, din[i], tdo);
        dout[i] = tdo;
        if (i == split - 1) begin
            tap_step(1'b0, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
            tap_step(1'b1, 1'b0, tdo);
            if (i == length - 1)
                break;
            tap_step(1'b0, 1'b0, tdo);
        end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
endtask

// ============================================================================
// Reset release
// ============================================================================

// Cycles from the release of rst_n to the first cycle with in_ready high
int ready_latency = -1;
int ready_count   = 0;
int func_latency  = -1;

always @(posedge clk) begin
    if (!rst_n) begin
        ready_latency = -1;
        ready_count   = 0;
    end else if (ready_latency < 0) begin
        ready_count++;
        if (in_ready)
            ready_latency = ready_count;
    end
end

// ============================================================================
// Sequencer
// ============================================================================

realtime full_end_time   = 0;
realtime idle_start_time = 0;
realtime idle_end_time   = 0;
logic    idle_window     = 1'b0;

task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
endtask

task automatic request_core_reset(input int e, input int length, input int resume,
                                  input logic offer, input logic with_tap);
    @(posedge clk);
    reset_length   = length;
    reset_resume   = resume;
    reset_offer    = offer;
    reset_with_tap = with_tap;
    reset_event    = e;
    reset_request  = 1'b1;
    @(posedge clk);
endtask

// The lane has parked when in_ready falls while in_valid is low and nothing
// is on the IFFT bus. A lane found with in_ready low for 64 cycles is taken
// as parked already.
task automatic wait_parked(input int e);
    int   waited;
    int   low_cycles;
    logic was_ready;
    waited     = 0;
    low_cycles = 0;
    was_ready  = 1'b0;
    forever begin
        @(posedge clk);
        if (in_ready || !rst_n || in_valid || ifft_valid) begin
            was_ready  = in_ready && rst_n;
            low_cycles = 0;
        end else begin
            low_cycles++;
            if (was_ready || low_cycles >= 64)
                break;
        end
        waited++;
        if (waited > 20000)
            fail($sformatf("event %0d: the lane did not park", e));
    end
endtask

task automatic poll_register(input int e, input logic [3:0] code, input int length,
                             input logic [63:0] mask, input logic [63:0] value,
                             input logic until_done, input int polls);
    logic [63:0] dout;
    int          count;
    tap_ir(code);
    count = 0;
    forever begin
        tap_dr(length, 64'd0, dout);
        count++;
        if (until_done ? dout[0] : ((dout & mask) == value))
            break;
        if (count >= polls)
            fail($sformatf("event %0d: register %b never reached its value, last %h", e, code, dout));
        wait_cycles(200);
    end
    if (until_done && (dout & mask) != value)
        fail($sformatf("event %0d: MBIST_STATUS reads %h, expected %h", e, dout & mask, value));

    // Done and the fail bits hold while the request stays set.
    if (until_done) begin
        tap_dr(length, 64'd0, dout);
        if ((dout & mask) != value)
            fail($sformatf("event %0d: MBIST_STATUS read again gives %h, expected %h", e, dout & mask, value));
    end
endtask

// MBIST_STATUS read with rst_n falling offset_ps after the rising TCK edge
// that enters Capture-DR (negative: before it, in Select-DR). rst_n falls at
// that instant, off the clock grid, and the driver holds it for the minimum
// length from its next falling clk edge.
task automatic capture_across_reset(input int e, input int offset_ps, output logic [63:0] dout);
    tap_ir(IR_MBIST_STATUS);
    fork
        begin
            @(posedge jtag_tck);
            #(2.0 * TCK_HALF_NS + offset_ps / 1000.0);
            rst_n          = 1'b0;
            reset_length   = RESET_CYCLES;
            reset_resume   = framer_word;
            reset_offer    = 1'b0;
            reset_with_tap = 1'b0;
            reset_event    = e;
            reset_request  = 1'b1;
        end
    join_none
    tap_dr(34, 64'd0, dout);
endtask

// MBIST_RUN loaded with 0, then MBIST_STATUS captured on the shortest path
// from Update-DR: Select-DR, Select-IR, the instruction scan, Update-IR,
// Select-DR and Capture-DR.
task automatic clear_request_and_capture(output logic [63:0] dout);
    logic tdo;
    tap_ir(IR_MBIST_RUN);
    tap_dr_shift(1, 64'd0, dout);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
        tap_step(i == 3, IR_MBIST_STATUS[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    dout = 64'd0;
    for (int i = 0; i < 34; i++) begin
        tap_step(i == 33, 1'b0, tdo);
        dout[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
endtask

task automatic run_event(input int e);
    logic [63:0] dout;
    logic        tdo;
    int          kind;
    logic [15:0] arg;
    logic [7:0]  flags;
    kind  = event_kind(e);
    arg   = 16'(event_arg(e));
    flags = event_flags(e);
    wait_cycles(event_delay(e));

    case (kind)
        KIND_CORE_RESET: begin
            request_core_reset(e, event_arg(e), int'(event_value(e)), flags[0], 1'b0);
            if (!flags[1])
                while (!event_done[e]) @(posedge clk);
        end

        KIND_TAP_SCAN: begin
            if (arg[9])
                tap_ir_captured();
            else if (!arg[8] && flags[0])
                tap_ir_paused(arg[3:0]);
            else if (!arg[8])
                tap_ir(arg[3:0]);
            if (flags[0])
                tap_dr_paused(event_length(e), event_din(e), dout);
            else
                tap_dr(event_length(e), event_din(e), dout);
            if ((dout & event_mask(e)) !== event_value(e))
                fail($sformatf("event %0d: IR %b captured %h, expected %h under %h",
                               e, arg[3:0], dout & event_mask(e), event_value(e), event_mask(e)));
        end

        KIND_WAIT_PARKED: begin
            wait_parked(e);
            if (flags[0]) begin
                full_end_time   = last_take_time;
                idle_start_time = $realtime + 4 * period_ns;
                idle_end_time   = idle_start_time + 600.0;
                idle_window     = 1'b1;
                while ($realtime < idle_end_time + 10.0) begin
                    @(posedge clk);
                    if (in_ready || ifft_valid)
                        fail("the lane left the parked state without input");
                end
            end
            wait_cycles(event_arg(e));
        end

        KIND_WAIT_DRAIN: begin
            int waited;
            int target;
            waited = 0;
            target = int'(event_value(e));
            while (flags[0] ? (symbols_started <= target) : (symbols_done < target)) begin
                @(posedge clk);
                waited++;
                if (waited > 40000)
                    fail($sformatf("event %0d: symbol %0d never left the IFFT bus", e, event_value(e)));
            end
            wait_cycles(event_arg(e));
        end

        KIND_POLL_MBIST: begin
            logic [63:0] value;
            value = event_value(e);
            if (flags[0])
                value = value | {30'd0, fault_mask, 1'b0};
            poll_register(e, IR_MBIST_STATUS, 34, event_mask(e), value, 1'b1, event_arg(e));
        end

        KIND_POLL_LANE:
            poll_register(e, IR_LANE_STATUS, 4, event_mask(e), event_value(e), 1'b0, event_arg(e));

        KIND_WAIT_CYCLES: ;

        KIND_TAP_ABORT: begin
            tap_ir(arg[3:0]);
            tap_step(1'b1, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
            for (int i = 0; i < event_length(e); i++)
                tap_step(1'b0, 1'b0, tdo);
            tap_reset_pin();
            check_idcode_after_reset();
        end

        KIND_XFER_RESET: begin
            tap_ir(IR_MBIST_RUN);
            tap_dr_shift(1, 64'd1, dout);
            tap_step(1'b1, 1'b0, tdo);
            // Falling edge in Update-DR: the request leaves the TAP here.
            @(negedge jtag_tck);
            jtag_tms = 1'b0;
            fork
                begin
                    @(posedge jtag_tck);
                    if (jtag_trst_n)
                        tap_state = TAP_RTI;
                end
                begin
                    repeat (event_arg(e)) @(posedge clk);
                    if (flags[2]) begin
                        @(negedge clk);
                        jtag_trst_n = 1'b0;
                    end
                    if (flags[1])
                        request_core_reset(e, RESET_CYCLES, int'(event_value(e)), 1'b0, 1'b0);
                end
            join
            if (flags[2]) begin
                tap_release_pin();
                check_idcode_after_reset();
            end
            if (flags[1])
                while (!event_done[e]) @(posedge clk);
        end

        KIND_BOTH_RESET: begin
            request_core_reset(e, event_arg(e), int'(event_value(e)), 1'b0, 1'b1);
            tap_release_pin();
            check_idcode_after_reset();
            while (!event_done[e]) @(posedge clk);
        end

        KIND_TMS_RESET: begin
            for (int i = 0; i < 5; i++)
                tap_step(1'b1, 1'b0, tdo);
            tap_step(1'b0, 1'b0, tdo);
        end

        KIND_MODE_RESET: begin
            int waited;
            request_core_reset(e, event_arg(e), int'(event_value(e)), 1'b0, 1'b0);
            while (!event_done[e]) @(posedge clk);
            waited = 0;
            while (ready_latency < 0) begin
                @(posedge clk);
                waited++;
                if (waited > 200)
                    fail($sformatf("event %0d: in_ready did not rise after the reset", e));
            end
            $display("reset release to in_ready: %0d cycles, test_mode %0d", ready_latency, flags[0]);
            if (!flags[0])
                func_latency = ready_latency;
            else if (func_latency < 0)
                fail($sformatf("event %0d: no func-mode reset to compare with", e));
            else if (func_latency - ready_latency != 2)
                fail($sformatf("event %0d: in_ready rose %0d cycles after the reset in test mode and %0d in func mode, two apart expected",
                               e, ready_latency, func_latency));
        end

        KIND_STATUS_CLEAR: begin
            logic [63:0] value;
            value = event_value(e);
            if (flags[0])
                value = value | {30'd0, fault_mask, 1'b0};
            if (flags[1])
                clear_request_and_capture(dout);
            else
                capture_across_reset(e, int'($signed(arg)), dout);
            dout = dout & event_mask(e);
            if (dout != (value & event_mask(e)) && dout != 64'd0)
                fail($sformatf("event %0d: MBIST_STATUS captured %h while the status cleared, expected %h or zero",
                               e, dout, value & event_mask(e)));
            if (!flags[1])
                while (!event_done[e]) @(posedge clk);
        end

        default:
            fail($sformatf("event %0d has unknown kind %0d", e, kind));
    endcase
endtask

initial begin : sequencer
    wait (loaded);
    tap_release_pin();
    @(posedge jtag_tck);
    tap_state = TAP_RTI;
    for (int e = 0; e < event_count; e++) begin
        while (framer_at < event_trigger(e)) @(posedge clk);
        run_event(e);
        event_done[e] = 1'b1;
    end
    sequencer_done = 1'b1;
end

// ============================================================================
// Workload figures
// ============================================================================

function automatic longint slot_start(input longint n);
    return 60 * (n / 2) + 31 * (n % 2);
endfunction

// Peak span of realignment positions in use, in stripes, from the observed
// slots of segment 0 and the write and read cycles of the specification.
function automatic int region_peak(input int engine, input int count, input longint first_slot[]);
    longint index_of [];
    longint write_of [];
    longint read_of  [];
    int     entries;
    longint peak;
    entries  = count * 15;
    index_of = new[entries];
    write_of = new[entries];
    read_of  = new[entries];
    for (int i = 0; i < count; i++)
        for (int j = 0; j < 15; j++) begin
            longint n;
            n = first_slot[i];
            index_of[15 * i + j] = 15 * n + longint'(j);
            write_of[15 * i + j] = slot_start(n) + longint'(62 * engine + 4 * j + 17);
            read_of[15 * i + j]  = 30 * n + longint'((30 * engine + 2 * j) / 8 + 480);
        end
    peak = 0;
    for (int w = 0; w < entries; w++) begin
        longint low;
        longint high;
        low  = index_of[w];
        high = index_of[w];
        for (int x = 0; x < entries; x++)
            if (write_of[x] <= write_of[w] && read_of[x] > write_of[w]) begin
                if (index_of[x] < low)
                    low = index_of[x];
                if (index_of[x] > high)
                    high = index_of[x];
            end
        if (high - low + 1 > peak)
            peak = high - low + 1;
    end
    return int'((peak + 7) / 8);
endfunction

task automatic print_figures;
    longint span;
    longint slots [];
    int     count;
    real    full_start;
    real    full_end;

    // The figures cover the first segment, up to the first core reset.
    count = 0;
    while (count < symbols_done && symbol_segment[count] == 0)
        count++;
    if (window_first + window_symbols >= count)
        fail("workload: too few symbols for the throughput window");
    span = start_cycle[window_first + window_symbols] - start_cycle[window_first];
    if (span % longint'(window_symbols) == 0)
        $display("FIGURE symbol_cycles %0d", span / longint'(window_symbols));
    else
        $display("FIGURE symbol_cycles %0.3f", real'(span) / real'(window_symbols));

    full_start = start_time[window_first];
    full_end   = full_end_time;
    if (full_end - full_start < 500.0)
        fail("workload: full-load window shorter than 500 ns");
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    if (!idle_window)
        fail("workload: the lane never parked");
    $display("FIGURE idle_start_ns %0.1f", idle_start_time);
    $display("FIGURE idle_end_ns %0.1f", idle_end_time);

    // Slot numbers relative to the first symbol, from read-outs 30 cycles
    // apart. A parked lane stops the grid, so the parity of the first slot is
    // unknown and each region takes the larger peak of the two.
    slots = new[count];
    for (int e = 0; e < 8; e++) begin
        int peak;
        peak = 0;
        for (int parity = 0; parity < 2; parity++) begin
            int need;
            for (int i = 0; i < count; i++)
                slots[i] = longint'(parity) + (start_cycle[i] - start_cycle[0]) / 30;
            need = region_peak(e, count, slots);
            if (need > peak)
                peak = need;
        end
        $display("FIGURE region%0d_peak_stripes %0d", e, peak);
    end
endtask

// ============================================================================
// Main
// ============================================================================

initial begin : main
    logic sram_fault_given;

    test_name = "workload";
    case_dir  = "tests/cases";
    fault_bit = -1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    if ($value$plusargs("fault_bit=%d", fault_bit)) begin
    end
    fault_mask = 33'd0;
    if ($value$plusargs("fault_mask=%h", fault_mask)) begin
    end
    if (fault_bit >= 0 && fault_bit <= 32)
        fault_mask[fault_bit] = 1'b1;
    trace = $test$plusargs("trace");
    for (int e = 0; e < MAX_EVENTS; e++)
        event_done[e] = 1'b0;
    load_vectors();

    fault_expected = 1'b0;
    for (int e = 0; e < event_count; e++)
        if (event_kind(e) == KIND_POLL_MBIST && event_flags(e) == 8'd1)
            fault_expected = 1'b1;
    if (fault_expected) begin
        sram_fault_given = $test$plusargs("sram_fault=") || $test$plusargs("sram_coupling=");
        if (!sram_fault_given)
            fail("this run needs +sram_fault=<macro> or +sram_coupling=<macro>");
        if (fault_mask == 33'd0)
            fail("this run needs +fault_bit=<0 to 32> or +fault_mask=<33-bit hex>");
    end

    // Both resets from the first picosecond; the driver releases rst_n and
    // the framer offers word 0 in the first cycle after it. The resets fall
    // after time zero because a four-state simulator applies an asynchronous
    // clear only on an edge, and test_mode would stay unknown until the
    // first falling TCK edge.
    #0.001;
    rst_n        = 1'b0;
    jtag_trst_n  = 1'b0;
    reset_event  = -1;
    reset_left   = INITIAL_RESET;
    reset_active = 1'b1;
    framer_state = FRAMER_RESET;
    loaded       = 1'b1;

    wait (framer_done && sequencer_done);
    begin
        int waited;
        waited = 0;
        while (symbols_done < symbol_count || in_symbol) begin
            @(posedge clk);
            waited++;
            if (waited > 5000)
                fail($sformatf("only %0d of %0d symbols left the IFFT bus", symbols_done, symbol_count));
        end
    end
    wait_cycles(64);

    if ((run_flags & 2) != 0 && !switch_chained)
        fail("no symbol behind a profile switch took the slot right after its predecessor");
    if ((run_flags & 1) != 0)
        print_figures();
    if (ready_holds > 0)
        fail($sformatf("in_ready fell %0d times in full-load spans, first at %s", ready_holds, first_hold));
    if (!failed) begin
        $display("BENCH PASS");
        $finish;
    end
end

endmodule
