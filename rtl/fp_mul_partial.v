// ============================================================================
// fp_mul_partial.v : multiplier first cycle, 24 rows to 6
// ============================================================================

module fp_mul_partial (
    input  wire [31:0]  in_a,
    input  wire [31:0]  in_b,
    output wire         product_nan,
    output wire         product_inf,
    output wire         product_zero,
    output wire         product_sign,
    output wire [9:0]   product_exponent,
    output wire [287:0] rows
);

    wire [34:0] unpacked_a;
    wire [34:0] unpacked_b;
    wire [23:0] mantissa_a;
    wire [23:0] mantissa_b;

    fp_unpack u_unpack_a (
        .value    (in_a),
        .unpacked (unpacked_a)
    );

    fp_unpack u_unpack_b (
        .value    (in_b),
        .unpacked (unpacked_b)
    );

    // Special cases
    assign product_nan = unpacked_a[34] | unpacked_b[34] | (unpacked_a[33] & unpacked_b[32]) | (unpacked_a[32] & unpacked_b[33]);
    assign product_inf = (unpacked_a[33] | unpacked_b[33]) & ~product_nan;
    assign product_zero = (unpacked_a[32] | unpacked_b[32]) & ~product_nan & ~product_inf;
    assign product_sign = in_a[31] ^ in_b[31];

    // Biased exponent before normalization
    assign product_exponent = {2'b00, in_a[30:23]} + {2'b00, in_b[30:23]} - 10'd127;

    // The hidden bit is set even for zero inputs, because product_zero
    // overrides the mantissa downstream.
    assign mantissa_a = {1'b1, in_a[22:0]};
    assign mantissa_b = {1'b1, in_b[22:0]};

    // Partial products
    wire [47:0] level0 [0:23];
    wire [47:0] level1 [0:15];
    wire [47:0] level2 [0:10];
    wire [47:0] level3 [0:7];
    wire [47:0] level4 [0:5];

    genvar i;

    generate
        for (i = 0; i < 24; i = i + 1) begin : g_partial
            assign level0[i] = ({24'd0, mantissa_a} << i) & {48{mantissa_b[i]}};
        end
    endgenerate

    // 24 rows to 16
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_level1
            fp_csa #(.WIDTH(48)) u_csa (
                .in_a  (level0[3*i]),
                .in_b  (level0[3*i+1]),
                .in_c  (level0[3*i+2]),
                .sum   (level1[2*i]),
                .carry (level1[2*i+1])
            );
        end
    endgenerate

    // 16 rows to 11
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_level2
            fp_csa #(.WIDTH(48)) u_csa (
                .in_a  (level1[3*i]),
                .in_b  (level1[3*i+1]),
                .in_c  (level1[3*i+2]),
                .sum   (level2[2*i]),
                .carry (level2[2*i+1])
            );
        end
    endgenerate

    assign level2[10] = level1[15];

    // 11 rows to 8
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_level3
            fp_csa #(.WIDTH(48)) u_csa (
                .in_a  (level2[3*i]),
                .in_b  (level2[3*i+1]),
                .in_c  (level2[3*i+2]),
                .sum   (level3[2*i]),
                .carry (level3[2*i+1])
            );
        end
    endgenerate

    assign level3[6] = level2[9];
    assign level3[7] = level2[10];

    // 8 rows to 6
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_level4
            fp_csa #(.WIDTH(48)) u_csa (
                .in_a  (level3[3*i]),
                .in_b  (level3[3*i+1]),
                .in_c  (level3[3*i+2]),
                .sum   (level4[2*i]),
                .carry (level4[2*i+1])
            );
        end
    endgenerate

    assign level4[4] = level3[6];
    assign level4[5] = level3[7];

    assign rows = {level4[5], level4[4], level4[3], level4[2], level4[1], level4[0]};

endmodule
