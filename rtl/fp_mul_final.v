// ============================================================================
// fp_mul_final.v : multiplier second cycle, 6 rows to the product
// ============================================================================

module fp_mul_final (
    input  wire [287:0] rows,
    output wire [47:0]  product
);

    wire [47:0] level5 [0:3];
    wire [47:0] level6 [0:2];
    wire [47:0] sum;
    wire [47:0] carry;

    // 6 rows to 4
    fp_csa #(.WIDTH(48)) u_csa_upper (
        .in_a  (rows[47:0]),
        .in_b  (rows[95:48]),
        .in_c  (rows[143:96]),
        .sum   (level5[0]),
        .carry (level5[1])
    );

    fp_csa #(.WIDTH(48)) u_csa_lower (
        .in_a  (rows[191:144]),
        .in_b  (rows[239:192]),
        .in_c  (rows[287:240]),
        .sum   (level5[2]),
        .carry (level5[3])
    );

    // 4 rows to 3
    fp_csa #(.WIDTH(48)) u_csa_three (
        .in_a  (level5[0]),
        .in_b  (level5[1]),
        .in_c  (level5[2]),
        .sum   (level6[0]),
        .carry (level6[1])
    );

    assign level6[2] = level5[3];

    // 3 rows to 2
    fp_csa #(.WIDTH(48)) u_csa_two (
        .in_a  (level6[0]),
        .in_b  (level6[1]),
        .in_c  (level6[2]),
        .sum   (sum),
        .carry (carry)
    );

    // The product lies in [1,4) and is normalized in the next cycle
    assign product = sum + carry;

endmodule
