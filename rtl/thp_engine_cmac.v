// ============================================================================
// thp_engine_cmac.v : complex multiply-subtract in carry-save form
// ============================================================================

// sum + carry = base - c x, modulo 2^WIDTH, in each dimension:
//   re: base_re - c_re x_re + c_im x_im
//   im: base_im - c_re x_im - c_im x_re
module thp_engine_cmac #(
    parameter MCAND_BITS = 15,
    parameter WIDTH      = 25
) (
    input  wire [11:0]           c_re,
    input  wire [11:0]           c_im,
    input  wire [MCAND_BITS-1:0] x_re,
    input  wire [MCAND_BITS-1:0] x_im,
    input  wire [WIDTH-1:0]      base_re,
    input  wire [WIDTH-1:0]      base_im,
    output wire [WIDTH-1:0]      sum_re,
    output wire [WIDTH-1:0]      carry_re,
    output wire [WIDTH-1:0]      sum_im,
    output wire [WIDTH-1:0]      carry_im
);

    // ------------------------------------------------------------------------
    // Radix-4 Booth rows
    // ------------------------------------------------------------------------

    // Each row has its sign bit inverted rather than extended, and the
    // -2^MCAND_BITS of every row is added once through ROW_CONSTANT. The +1
    // of a negated row rides in the free bit 2j-2 of the next row.
    function [WIDTH-1:0] booth_row;
        input [MCAND_BITS-1:0] mcand;
        input                  one;
        input                  two;
        input                  neg;
        input                  low_neg;
        input integer          digit;
        reg   [MCAND_BITS:0]   picked;
        reg   [WIDTH-1:0]      placed;
        begin
            picked = ({(MCAND_BITS+1){one}} & {mcand[MCAND_BITS-1], mcand}) | ({(MCAND_BITS+1){two}} & {mcand, 1'b0});
            picked = picked ^ {(MCAND_BITS+1){neg}};
            placed = {{(WIDTH-MCAND_BITS-1){1'b0}}, ~picked[MCAND_BITS], picked[MCAND_BITS-1:0]};
            booth_row = placed << (2 * digit);
            if (digit != 0)
                booth_row[2 * digit - 2] = low_neg;
        end
    endfunction

    function [WIDTH-1:0] row_constant;
        input integer rows;
        integer       digit;
        reg   [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (digit = 0; digit < rows; digit = digit + 1)
                total = total + ({{(WIDTH-1){1'b0}}, 1'b1} << (2 * digit + MCAND_BITS));
            row_constant = {WIDTH{1'b0}} - (total << 1);
        end
    endfunction

    localparam [WIDTH-1:0] ROW_CONSTANT = row_constant(6);

    // 3:2 compressor, {carry, sum}
    function [2*WIDTH-1:0] csa;
        input [WIDTH-1:0] in_a;
        input [WIDTH-1:0] in_b;
        input [WIDTH-1:0] in_c;
        reg   [WIDTH-2:0] majority;
        begin
            majority = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);
            csa = {majority, 1'b0, in_a ^ in_b ^ in_c};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Booth digits of c
    // ------------------------------------------------------------------------

    wire [12:0] re_bits = {c_re, 1'b0};
    wire [12:0] im_bits = {c_im, 1'b0};
    wire [5:0]  re_one;
    wire [5:0]  re_two;
    wire [5:0]  re_sign;
    wire [5:0]  im_one;
    wire [5:0]  im_two;
    wire [5:0]  im_sign;

    genvar j;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_digit
            wire [2:0] re_triple = re_bits[2*j+2:2*j];
            wire [2:0] im_triple = im_bits[2*j+2:2*j];
            assign re_one[j]  = re_triple[1] ^ re_triple[0];
            assign re_two[j]  = (re_triple == 3'b100) | (re_triple == 3'b011);
            assign re_sign[j] = re_triple[2];
            assign im_one[j]  = im_triple[1] ^ im_triple[0];
            assign im_two[j]  = (im_triple == 3'b100) | (im_triple == 3'b011);
            assign im_sign[j] = im_triple[2];
        end
    endgenerate

    // Row signs
    wire [5:0] neg_re_a = ~re_sign;
    wire [5:0] neg_re_b = im_sign;
    wire [5:0] neg_im_a = ~re_sign;
    wire [5:0] neg_im_b = ~im_sign;
    wire [5:0] low_re_a = {neg_re_a[4:0], 1'b0};
    wire [5:0] low_re_b = {neg_re_b[4:0], 1'b0};
    wire [5:0] low_im_a = {neg_im_a[4:0], 1'b0};
    wire [5:0] low_im_b = {neg_im_b[4:0], 1'b0};

    wire [WIDTH-1:0] row_re [0:11];
    wire [WIDTH-1:0] row_im [0:11];

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_row
            assign row_re[j]   = booth_row(x_re, re_one[j], re_two[j], neg_re_a[j], low_re_a[j], j);
            assign row_re[j+6] = booth_row(x_im, im_one[j], im_two[j], neg_re_b[j], low_re_b[j], j);
            assign row_im[j]   = booth_row(x_im, re_one[j], re_two[j], neg_im_a[j], low_im_a[j], j);
            assign row_im[j+6] = booth_row(x_re, im_one[j], im_two[j], neg_im_b[j], low_im_b[j], j);
        end
    endgenerate

    // The base takes the row constant and the +1 of both top rows. It joins
    // the tree one level late, after this addition.
    wire [WIDTH-1:0] top_re  = ({{(WIDTH-1){1'b0}}, neg_re_a[5]} + {{(WIDTH-1){1'b0}}, neg_re_b[5]}) << 10;
    wire [WIDTH-1:0] top_im  = ({{(WIDTH-1){1'b0}}, neg_im_a[5]} + {{(WIDTH-1){1'b0}}, neg_im_b[5]}) << 10;
    wire [WIDTH-1:0] base_adj_re = base_re + ROW_CONSTANT + top_re;
    wire [WIDTH-1:0] base_adj_im = base_im + ROW_CONSTANT + top_im;

    // ------------------------------------------------------------------------
    // Carry-save tree, 13 rows to 2
    // ------------------------------------------------------------------------

    wire [2*WIDTH-1:0] re_l1_0 = csa(row_re[0], row_re[1], row_re[2]);
    wire [2*WIDTH-1:0] re_l1_1 = csa(row_re[3], row_re[4], row_re[5]);
    wire [2*WIDTH-1:0] re_l1_2 = csa(row_re[6], row_re[7], row_re[8]);
    wire [2*WIDTH-1:0] re_l1_3 = csa(row_re[9], row_re[10], row_re[11]);
    wire [2*WIDTH-1:0] re_l2_0 = csa(re_l1_0[WIDTH-1:0], re_l1_0[2*WIDTH-1:WIDTH], re_l1_1[WIDTH-1:0]);
    wire [2*WIDTH-1:0] re_l2_1 = csa(re_l1_1[2*WIDTH-1:WIDTH], re_l1_2[WIDTH-1:0], re_l1_2[2*WIDTH-1:WIDTH]);
    wire [2*WIDTH-1:0] re_l2_2 = csa(re_l1_3[WIDTH-1:0], re_l1_3[2*WIDTH-1:WIDTH], base_adj_re);
    wire [2*WIDTH-1:0] re_l3_0 = csa(re_l2_0[WIDTH-1:0], re_l2_0[2*WIDTH-1:WIDTH], re_l2_1[WIDTH-1:0]);
    wire [2*WIDTH-1:0] re_l3_1 = csa(re_l2_1[2*WIDTH-1:WIDTH], re_l2_2[WIDTH-1:0], re_l2_2[2*WIDTH-1:WIDTH]);
    wire [2*WIDTH-1:0] re_l4_0 = csa(re_l3_0[WIDTH-1:0], re_l3_0[2*WIDTH-1:WIDTH], re_l3_1[WIDTH-1:0]);
    wire [2*WIDTH-1:0] re_l5_0 = csa(re_l4_0[WIDTH-1:0], re_l4_0[2*WIDTH-1:WIDTH], re_l3_1[2*WIDTH-1:WIDTH]);

    wire [2*WIDTH-1:0] im_l1_0 = csa(row_im[0], row_im[1], row_im[2]);
    wire [2*WIDTH-1:0] im_l1_1 = csa(row_im[3], row_im[4], row_im[5]);
    wire [2*WIDTH-1:0] im_l1_2 = csa(row_im[6], row_im[7], row_im[8]);
    wire [2*WIDTH-1:0] im_l1_3 = csa(row_im[9], row_im[10], row_im[11]);
    wire [2*WIDTH-1:0] im_l2_0 = csa(im_l1_0[WIDTH-1:0], im_l1_0[2*WIDTH-1:WIDTH], im_l1_1[WIDTH-1:0]);
    wire [2*WIDTH-1:0] im_l2_1 = csa(im_l1_1[2*WIDTH-1:WIDTH], im_l1_2[WIDTH-1:0], im_l1_2[2*WIDTH-1:WIDTH]);
    wire [2*WIDTH-1:0] im_l2_2 = csa(im_l1_3[WIDTH-1:0], im_l1_3[2*WIDTH-1:WIDTH], base_adj_im);
    wire [2*WIDTH-1:0] im_l3_0 = csa(im_l2_0[WIDTH-1:0], im_l2_0[2*WIDTH-1:WIDTH], im_l2_1[WIDTH-1:0]);
    wire [2*WIDTH-1:0] im_l3_1 = csa(im_l2_1[2*WIDTH-1:WIDTH], im_l2_2[WIDTH-1:0], im_l2_2[2*WIDTH-1:WIDTH]);
    wire [2*WIDTH-1:0] im_l4_0 = csa(im_l3_0[WIDTH-1:0], im_l3_0[2*WIDTH-1:WIDTH], im_l3_1[WIDTH-1:0]);
    wire [2*WIDTH-1:0] im_l5_0 = csa(im_l4_0[WIDTH-1:0], im_l4_0[2*WIDTH-1:WIDTH], im_l3_1[2*WIDTH-1:WIDTH]);

    assign sum_re   = re_l5_0[WIDTH-1:0];
    assign carry_re = re_l5_0[2*WIDTH-1:WIDTH];
    assign sum_im   = im_l5_0[WIDTH-1:0];
    assign carry_im = im_l5_0[2*WIDTH-1:WIDTH];

endmodule
