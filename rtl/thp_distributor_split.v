// ============================================================================
// thp_distributor_split.v : bit alignment, tone fields and ingress bus
// ============================================================================

module thp_distributor_split (
    input  wire         clk,
    input  wire         rst,

    // bit buffer and the item taken from it
    input  wire [127:0] buffer,
    input  wire         item_valid,
    input  wire [1:0]   item_command,
    input  wire [4:0]   item_group,
    input  wire [2:0]   item_engine,
    input  wire [5:0]   item_pointer,
    input  wire [23:0]  item_loads,
    input  wire         item_last,
    input  wire [1:0]   item_profile,

    // last item of a symbol or coefficient write enters the bus register
    output wire         done,
    output wire         done_config,
    output wire [1:0]   done_profile,
    output wire         busy,

    // ingress bus
    output reg          ing_valid,
    output reg  [1:0]   ing_cmd,
    output reg  [4:0]   ing_group,
    output reg  [2:0]   ing_engine,
    output reg  [63:0]  ing_data
);

localparam [1:0] COMMAND_GROUP = 2'd0;

// ============================================================================
// Alignment
// ============================================================================

// Every loading is even, so the buffer is addressed in 2-bit units and the
// rotation has six levels. Each level keeps only the bits that the levels
// below it can still reach.
wire [189:0] doubled     = {buffer[61:0], buffer};
wire [125:0] rotate_by32 = item_pointer[5] ? doubled[189:64]     : doubled[125:0];
wire [93:0]  rotate_by16 = item_pointer[4] ? rotate_by32[125:32] : rotate_by32[93:0];
wire [77:0]  rotate_by8  = item_pointer[3] ? rotate_by16[93:16]  : rotate_by16[77:0];
wire [69:0]  rotate_by4  = item_pointer[2] ? rotate_by8[77:8]    : rotate_by8[69:0];
wire [65:0]  rotate_by2  = item_pointer[1] ? rotate_by4[69:4]    : rotate_by4[65:0];
wire [63:0]  aligned     = item_pointer[0] ? rotate_by2[65:2]    : rotate_by2[63:0];

// field offsets in 2-bit units
wire [2:0] load [0:7];
wire [4:0] offset [0:7];

genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : g_load
        assign load[i] = item_loads[3*i+2:3*i];
    end
    for (i = 1; i < 8; i = i + 1) begin : g_offset
        assign offset[i] = offset[i-1] + {2'd0, load[i-1]};
    end
endgenerate

assign offset[0] = 5'd0;

// ============================================================================
// Split register
// ============================================================================

reg        split_valid;
reg [1:0]  split_command;
reg [4:0]  split_group;
reg [2:0]  split_engine;
reg [63:0] split_data;
reg [4:0]  split_offset [1:7];
reg [23:0] split_loads;
reg        split_last;
reg [1:0]  split_profile;

always @(posedge clk) begin
    if (rst)
        split_valid <= 1'b0;
    else
        split_valid <= item_valid;
end

integer k;

always @(posedge clk) begin
    split_command <= item_command;
    split_group   <= item_group;
    split_engine  <= item_engine;
    split_data    <= aligned;
    for (k = 1; k < 8; k = k + 1)
        split_offset[k] <= offset[k];
    split_loads   <= item_loads;
    split_last    <= item_last;
    split_profile <= item_profile;
end

// ============================================================================
// Tone fields
// ============================================================================

wire [63:0] fields;

// Field i starts at most 8i bits up, so it only looks at bits 8i+7 to 0.
generate
    for (i = 0; i < 8; i = i + 1) begin : g_field
        wire [4:0]  start;
        wire [2:0]  width  = split_loads[3*i+2:3*i];
        wire [69:0] window = {{(62-8*i){1'b0}}, split_data[8*i+7:0]};
        wire [37:0] by16   = start[4] ? window[69:32] : window[37:0];
        wire [21:0] by8    = start[3] ? by16[37:16]   : by16[21:0];
        wire [13:0] by4    = start[2] ? by8[21:8]     : by8[13:0];
        wire [9:0]  by2    = start[1] ? by4[13:4]     : by4[9:0];
        wire [7:0]  moved  = start[0] ? by2[9:2]      : by2[7:0];
        wire [7:0]  keep   = (width == 3'd0) ? 8'h00 :
                             (width == 3'd1) ? 8'h03 :
                             (width == 3'd2) ? 8'h0f :
                             (width == 3'd3) ? 8'h3f : 8'hff;
        if (i == 0) begin : g_base
            assign start = 5'd0;
        end else begin : g_next
            assign start = split_offset[i];
        end
        assign fields[8*i+7:8*i] = moved & keep;
    end
endgenerate

wire is_group = split_command == COMMAND_GROUP;

assign done         = split_valid & split_last;
assign done_config  = ~is_group;
assign done_profile = split_profile;
assign busy         = split_valid;

// ============================================================================
// Bus register
// ============================================================================

// The bus is zero between items.
always @(posedge clk) begin
    if (rst | ~split_valid) begin
        ing_valid  <= 1'b0;
        ing_cmd    <= 2'd0;
        ing_group  <= 5'd0;
        ing_engine <= 3'd0;
        ing_data   <= 64'd0;
    end else begin
        ing_valid  <= 1'b1;
        ing_cmd    <= split_command;
        ing_group  <= is_group ? split_group : 5'd0;
        ing_engine <= is_group ? 3'd0 : split_engine;
        ing_data   <= is_group ? fields : split_data;
    end
end

endmodule
