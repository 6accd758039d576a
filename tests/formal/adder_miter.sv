// ============================================================================
// adder_miter.sv : fused-add align and round against mutated copies
// ============================================================================

module adder_miter (
    input wire [34:0] addend,
    input wire [9:0]  difference_addend,
    input wire [9:0]  difference_product,
    input wire        subtract,
    input wire        product_nan,
    input wire        product_inf,
    input wire        product_zero,
    input wire        product_sign,
    input wire [9:0]  product_exponent,
    input wire [47:0] product_mantissa
);

    wire [34:0] result [0:1];
    wire [5:0]  pick [0:1];
    wire [5:0]  leading [0:1];
    wire        near [0:1];

    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
            wire        special_nan;
            wire        special_inf;
            wire        special_zero;
            wire        special_sign;
            wire        sign;
            wire [9:0]  exponent;
            wire [51:0] far_big;
            wire [51:0] far_small;
            wire [48:0] near_value;
            wire        near_zero;

            if (copy == 0) begin : g_good
                fp_add_align u_align (
                    .addend (addend), .difference_addend (difference_addend),
                    .difference_product (difference_product), .subtract (subtract),
                    .product_nan (product_nan), .product_inf (product_inf), .product_zero (product_zero),
                    .product_sign (product_sign), .product_exponent (product_exponent),
                    .product_mantissa (product_mantissa),
                    .special_nan (special_nan), .special_inf (special_inf), .special_zero (special_zero),
                    .special_sign (special_sign), .near_path (near[copy]), .sign (sign), .exponent (exponent),
                    .far_big (far_big), .far_small (far_small), .near_value (near_value),
                    .near_leading (leading[copy]), .near_zero (near_zero)
                );
                fp_add_round u_round (
                    .special_nan (special_nan), .special_inf (special_inf), .special_zero (special_zero),
                    .special_sign (special_sign), .near_path (near[copy]), .subtract (subtract), .sign (sign),
                    .exponent (exponent), .far_big (far_big), .far_small (far_small), .near_value (near_value),
                    .near_leading (leading[copy]), .near_zero (near_zero),
                    .result (result[copy]), .exponent_pick (pick[copy])
                );
            end else begin : g_mutant
                fp_add_align_mutant u_align (
                    .addend (addend), .difference_addend (difference_addend),
                    .difference_product (difference_product), .subtract (subtract),
                    .product_nan (product_nan), .product_inf (product_inf), .product_zero (product_zero),
                    .product_sign (product_sign), .product_exponent (product_exponent),
                    .product_mantissa (product_mantissa),
                    .special_nan (special_nan), .special_inf (special_inf), .special_zero (special_zero),
                    .special_sign (special_sign), .near_path (near[copy]), .sign (sign), .exponent (exponent),
                    .far_big (far_big), .far_small (far_small), .near_value (near_value),
                    .near_leading (leading[copy]), .near_zero (near_zero)
                );
                fp_add_round_mutant u_round (
                    .special_nan (special_nan), .special_inf (special_inf), .special_zero (special_zero),
                    .special_sign (special_sign), .near_path (near[copy]), .subtract (subtract), .sign (sign),
                    .exponent (exponent), .far_big (far_big), .far_small (far_small), .near_value (near_value),
                    .near_leading (leading[copy]), .near_zero (near_zero),
                    .result (result[copy]), .exponent_pick (pick[copy])
                );
            end
        end
    endgenerate

    // lane_math feeds the product with its hidden bits set, so the
    // normalized mantissa always has bit 47 set. Outside the near path
    // lane_math reads no leading-zero count.
    always @(*) begin
        assume (product_mantissa[47]);
        assert (result[0] == result[1]);
        assert (pick[0] == pick[1]);
        assert (near[0] == near[1]);
        if (near[0]) assert (leading[0] == leading[1]);
    end

endmodule
