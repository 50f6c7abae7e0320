// ============================================================================
// thp_prefix_adder.v : Kogge-Stone carry-propagate adder
// ============================================================================

// Synthesis keeps this module apart, so that ABC maps it for its own depth.
// Flattened into the slice, the adder came out of ABC as a ripple of MAJ cells.
(* keep_hierarchy *)
module thp_prefix_adder #(
    parameter WIDTH = 29,
    parameter LOW   = 14
) (
    input  wire [WIDTH-1:0]   a,
    input  wire [WIDTH-1:0]   b,
    output wire [WIDTH-1:LOW] sum
);

    localparam LEVELS = $clog2(WIDTH);

    // ------------------------------------------------------------------------
    // Bit generate and propagate
    // ------------------------------------------------------------------------

    wire [WIDTH-1:0] bit_generate  = a & b;
    wire [WIDTH-1:0] bit_propagate = a ^ b;

    // ------------------------------------------------------------------------
    // Prefix levels
    // ------------------------------------------------------------------------

    // Word l of each vector holds, for bit i, the group of bits i down to
    // i - 2^l + 1, cut off at bit 0.
    wire [(LEVELS+1)*WIDTH-1:0] group_generate;
    wire [(LEVELS+1)*WIDTH-1:0] group_propagate;

    assign group_generate[WIDTH-1:0]  = bit_generate;
    assign group_propagate[WIDTH-1:0] = bit_propagate;

    genvar level;
    genvar i;
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << (level - 1);
            localparam HERE = level * WIDTH;
            localparam BACK = (level - 1) * WIDTH;
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if (i < SPAN) begin : g_pass
                    assign group_generate[HERE+i]  = group_generate[BACK+i];
                    assign group_propagate[HERE+i] = group_propagate[BACK+i];
                end
                else begin : g_node
                    assign group_generate[HERE+i]  = group_generate[BACK+i] | (group_propagate[BACK+i] & group_generate[BACK+i-SPAN]);
                    assign group_propagate[HERE+i] = group_propagate[BACK+i] & group_propagate[BACK+i-SPAN];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sum bits
    // ------------------------------------------------------------------------

    // The carry into bit i is the generate of the group i-1 down to 0.
    wire [WIDTH-1:LOW] carry = group_generate[LEVELS*WIDTH+LOW-1 +: WIDTH-LOW];

    assign sum = bit_propagate[WIDTH-1:LOW] ^ carry[WIDTH-1:LOW];

endmodule
