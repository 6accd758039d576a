// ============================================================================
// fp_mul_final.v : multiplier second cycle, sum and normalize
// ============================================================================

module fp_mul_final (
    input  wire [143:0] rows,
    input  wire [9:0]   exponent_in,
    output wire [47:0]  mantissa,
    output wire [9:0]   exponent
);

    wire [47:0] sum;
    wire [47:0] carry;
    wire [47:0] product;

    // 3 rows to 2
    fp_csa #(.WIDTH(48)) u_csa (
        .in_a  (rows[47:0]),
        .in_b  (rows[95:48]),
        .in_c  (rows[143:96]),
        .sum   (sum),
        .carry (carry)
    );

    assign product = sum + carry;

    // One-bit normalize to [1,2)
    assign mantissa = product[47] ? product : {product[46:0], 1'b0};
    assign exponent = product[47] ? exponent_in + 10'd1 : exponent_in;

endmodule
