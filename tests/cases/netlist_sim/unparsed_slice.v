// ============================================================================
// unparsed_slice.v : slice netlist cut off inside a cell statement
// ============================================================================
module thp_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire net0;

 SDFHx1_ASAP7_75t_L flop0 (.CLK(clk),
    .D(net0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk),
    .D(net0),
    .QN(
