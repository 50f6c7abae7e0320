// ============================================================================
// activity_window.sv : switching activity of the bench over one window
// ============================================================================
`timescale 1ns/1ps

// The testbench runs inside this top, which starts the trace at
// +window_from_ns and ends the simulation at +window_to_ns, so the activity
// file holds that window alone. The one top keeps the SAIF to one tree.
module activity_window;

thp_tb bench ();

real   from_ns;
real   to_ns;
string file_name;

initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) ||
        !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("window_file=%s", file_name)) begin
        $display("ACTIVITY no window given");
    end else if (to_ns <= from_ns) begin
        $display("ACTIVITY FAIL window %0.1f to %0.1f ns is empty", from_ns, to_ns);
        $finish;
    end else begin
        #(from_ns);
        $dumpfile(file_name);
        $dumpvars(0, bench.dut);
        $display("ACTIVITY start %0.1f ns", $realtime);
        #(to_ns - from_ns);
        $dumpflush;
        $display("ACTIVITY end %0.1f ns", $realtime);
        $finish;
    end
end

endmodule
