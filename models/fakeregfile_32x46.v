// ============================================================================
// fakeregfile_32x46.v : simulation model of the 32x46 two-port register file
// ============================================================================

module fakeregfile_32x46 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [4:0]  raddr_in,
    output reg  [45:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [4:0]  waddr_in,
    input  wire [45:0] wdata_in,
    input  wire [45:0] wmask_in
);

reg [45:0] mem [0:31];

// Fault injection for the BIST runs. Each plusarg below holds a
// comma-separated list of macro names, and the fault is present in every
// instance of a listed macro.
//   +sram_fault=      bit 0 of word 5 reads as 0
//   +sram_collision=  a read of the row that the write port writes in the
//                     same cycle returns the complement of the old word
// March C- never reads and writes one row in the same cycle, so BIST must
// pass a macro that has only the collision fault.
reg    fault_on;
reg    collision_on;
string fault_names;

function automatic logic listed(input string names);
    integer start;
    listed = 1'b0;
    start = 0;
    for (integer index = 0; index <= names.len(); index = index + 1) begin
        if (index == names.len() || names.substr(index, index) == ",") begin
            if (names.substr(start, index - 1) == "fakeregfile_32x46")
                listed = 1'b1;
            start = index + 1;
        end
    end
endfunction

initial begin
    fault_on = 1'b0;
    collision_on = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_names))
        fault_on = listed(fault_names);
    if ($value$plusargs("sram_collision=%s", fault_names))
        collision_on = listed(fault_names);
end

function [45:0] fault_mask;
    input [4:0] address;
    begin
        fault_mask = {45'd0, fault_on & (address == 5'd5)};
    end
endfunction
integer bit_index;

// Masked write, bit by bit
always @(posedge wclk) begin
    if (wen_in) begin
        for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
            if (wmask_in[bit_index])
                mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
    end
end

wire collision = collision_on & wen_in & (waddr_in == raddr_in);

// A read of the word written in the same cycle returns the old word.
always @(posedge rclk) begin
    if (ren_in)
        rdata_out <= (mem[raddr_in] & ~fault_mask(raddr_in)) ^ {46{collision}};
end

endmodule
