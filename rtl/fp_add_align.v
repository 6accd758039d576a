// ============================================================================
// fp_add_align.v : fused add first cycle, align and near subtract
// ============================================================================

// The addend is a rounded number in the 35-bit unpacked form
// {nan, inf, zero, sign, exponent[7:0], fraction[22:0]}. The product mantissa
// is normalized to [1,2) with bit 47 set, and its exponent is biased and
// signed, so it may lie outside the binary32 range. The exponent differences
// and the effective subtraction come from the caller, which in the accumulate
// loop has them a cycle early.
module fp_add_align (
    input  wire [34:0] addend,
    input  wire [9:0]  difference_addend,
    input  wire [9:0]  difference_product,
    input  wire        subtract,
    input  wire        product_nan,
    input  wire        product_inf,
    input  wire        product_zero,
    input  wire        product_sign,
    input  wire [9:0]  product_exponent,
    input  wire [47:0] product_mantissa,
    output wire        special_nan,
    output wire        special_inf,
    output wire        special_zero,
    output wire        special_sign,
    output wire        near_path,
    output wire        sign,
    output wire [9:0]  exponent,
    output wire [51:0] far_big,
    output wire [51:0] far_small,
    output wire [48:0] near_value,
    output wire [5:0]  near_leading,
    output wire        near_zero
);

    wire        addend_nan;
    wire        addend_inf;
    wire        addend_zero;
    wire        addend_sign;
    wire [9:0]  addend_exponent;
    wire [47:0] addend_mantissa;

    assign addend_nan = addend[34];
    assign addend_inf = addend[33];
    assign addend_zero = addend[32];
    assign addend_sign = addend[31];
    assign addend_exponent = {2'b00, addend[30:23]};
    assign addend_mantissa = {1'b1, addend[22:0], 24'd0};

    // Special cases
    wire infinity_sign;
    wire zero_sign;

    assign special_nan = addend_nan | product_nan | (addend_inf & product_inf & subtract);
    assign special_inf = (addend_inf | product_inf) & ~special_nan;
    assign special_zero = addend_zero & product_zero;
    assign infinity_sign = addend_inf ? addend_sign : product_sign;
    assign zero_sign = addend_sign & product_sign;
    assign special_sign = special_inf ? infinity_sign : zero_sign;

    // Exponent difference
    wire       addend_below;
    wire       exponent_equal;
    wire       addend_one_above;
    wire       product_one_above;
    wire       addend_big;

    assign addend_below = difference_addend[9];
    assign exponent_equal = (difference_addend == 10'd0);
    assign addend_one_above = (difference_addend == 10'd1);
    assign product_one_above = (difference_product == 10'd1);

    // A zero operand is always the small one and shifts in as zero.
    assign addend_big = product_zero | (~addend_zero & ~addend_below);
    assign exponent = addend_big ? addend_exponent : product_exponent;

    // Alignment shifts, clamped at 63
    wire [5:0]  shift_product;
    wire [5:0]  shift_addend;
    wire [49:0] product_field;
    wire [49:0] addend_field;
    wire [49:0] product_aligned;
    wire [49:0] addend_aligned;

    assign shift_product = (|difference_addend[9:6]) ? 6'd63 : difference_addend[5:0];
    assign shift_addend = (|difference_product[9:6]) ? 6'd63 : difference_product[5:0];
    assign product_field = {product_mantissa & {48{~product_zero}}, 2'b00};
    assign addend_field = {addend_mantissa & {48{~addend_zero}}, 2'b00};
    assign product_aligned = product_field >> shift_product;
    assign addend_aligned = addend_field >> shift_addend;

    // Sticky bits from trailing zero counts, in parallel with the shifters
    wire [63:0] product_reversed;
    wire [63:0] addend_reversed;
    wire [5:0]  product_trailing;
    wire [5:0]  addend_trailing;
    wire        product_sticky;
    wire        addend_sticky;

    genvar i;

    generate
        for (i = 0; i < 48; i = i + 1) begin : g_reverse_product
            assign product_reversed[63-i] = product_mantissa[i];
        end
        for (i = 0; i < 24; i = i + 1) begin : g_reverse_addend
            assign addend_reversed[63-i] = addend_mantissa[24+i];
        end
    endgenerate

    assign product_reversed[15:0] = 16'h8000;
    assign addend_reversed[39:0] = 40'd0;

    fp_lzc u_product_trailing (
        .value (product_reversed),
        .count (product_trailing)
    );

    fp_lzc u_addend_trailing (
        .value (addend_reversed),
        .count (addend_trailing)
    );

    assign product_sticky = ~product_zero & ({1'b0, product_trailing} + 7'd2 < {1'b0, shift_product});
    assign addend_sticky = ~addend_zero & ({1'b0, addend_trailing} + 7'd26 < {1'b0, shift_addend});

    // Far path operands
    wire [47:0] big_mantissa;
    wire [49:0] small_aligned;
    wire        small_sticky;

    assign big_mantissa = addend_big ? addend_mantissa : product_mantissa;
    assign small_aligned = addend_big ? product_aligned : addend_aligned;
    assign small_sticky = addend_big ? product_sticky : addend_sticky;

    // A subtraction is placed one bit higher, so that its result lands on
    // the same two rounding positions as an addition.
    assign far_big = subtract ? {big_mantissa, 4'd0} : {1'b0, big_mantissa, 3'd0};
    assign far_small = subtract ? ~{small_aligned, small_sticky, 1'b0} : {1'b0, small_aligned, small_sticky};

    // Near path differences
    wire [49:0] near_addend_minus;
    wire [49:0] near_product_minus;
    wire [49:0] near_addend_above;
    wire [49:0] near_product_above;
    wire        product_larger;

    assign near_addend_minus = {1'b0, addend_mantissa, 1'b0} - {1'b0, product_mantissa, 1'b0};
    assign near_product_minus = {1'b0, product_mantissa, 1'b0} - {1'b0, addend_mantissa, 1'b0};
    assign near_addend_above = {1'b0, addend_mantissa, 1'b0} - {2'b00, product_mantissa};
    assign near_product_above = {1'b0, product_mantissa, 1'b0} - {2'b00, addend_mantissa};
    assign product_larger = near_addend_minus[49];

    assign near_path = subtract & ~addend_zero & ~product_zero & (exponent_equal | addend_one_above | product_one_above);
    assign near_value = exponent_equal ? (product_larger ? near_product_minus[48:0] : near_addend_minus[48:0])
                      : (addend_one_above ? near_addend_above[48:0] : near_product_above[48:0]);
    assign sign = (near_path & exponent_equal & product_larger) ? product_sign : (addend_big ? addend_sign : product_sign);

    // Leading zeros of every candidate, so the late exponent and sign
    // selects come after the counts rather than before them
    wire [5:0] leading_addend_minus;
    wire [5:0] leading_product_minus;
    wire [5:0] leading_addend_above;
    wire [5:0] leading_product_above;

    fp_lzc u_leading_addend_minus (
        .value ({near_addend_minus[48:0], 15'h4000}),
        .count (leading_addend_minus)
    );

    fp_lzc u_leading_product_minus (
        .value ({near_product_minus[48:0], 15'h4000}),
        .count (leading_product_minus)
    );

    fp_lzc u_leading_addend_above (
        .value ({near_addend_above[48:0], 15'h4000}),
        .count (leading_addend_above)
    );

    fp_lzc u_leading_product_above (
        .value ({near_product_above[48:0], 15'h4000}),
        .count (leading_product_above)
    );

    assign near_leading = exponent_equal ? (product_larger ? leading_product_minus : leading_addend_minus)
                        : (addend_one_above ? leading_addend_above : leading_product_above);

    // Only equal exponents can cancel to zero
    assign near_zero = exponent_equal & (addend_mantissa == product_mantissa);

endmodule
