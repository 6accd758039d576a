// ============================================================================
// fp_add_round.v : fused add second cycle, sum, normalize and round
// ============================================================================

module fp_add_round (
    input  wire        special_nan,
    input  wire        special_inf,
    input  wire        special_zero,
    input  wire        special_sign,
    input  wire        near_path,
    input  wire        subtract,
    input  wire        sign,
    input  wire [9:0]  exponent,
    input  wire [51:0] far_big,
    input  wire [51:0] far_small,
    input  wire [48:0] near_value,
    input  wire [5:0]  near_leading,
    input  wire [5:0]  near_trailing,
    input  wire        near_zero,
    output wire [34:0] result
);

    // Exponent candidates
    wire [9:0] exponent_less;
    wire [9:0] exponent_more;
    wire [9:0] exponent_most;
    wire [9:0] near_exponent_base;
    wire [9:0] near_exponent_carry;

    assign exponent_less = exponent - 10'd1;
    assign exponent_more = exponent + 10'd1;
    assign exponent_most = exponent + 10'd2;
    assign near_exponent_base = exponent - {4'd0, near_leading};
    assign near_exponent_carry = exponent_more - {4'd0, near_leading};

    // Far path sums with the two rounding increments
    wire [51:0] far_sum;
    wire [51:0] far_sum_lower;
    wire [52:0] far_sum_upper;

    assign far_sum = far_big + far_small + {51'd0, subtract};
    assign far_sum_lower = far_big + far_small + {51'd0, subtract} + (52'd1 << 27);
    assign far_sum_upper = {1'b0, far_big} + {subtract, far_small} + {52'd0, subtract} + (53'd1 << 28);

    // Sticky bits from a zero test of the low sum bits, without carries:
    // sum bit i is zero exactly when the half sum matches the carry that a
    // zero result would need.
    wire [51:0] half_sum;
    wire [51:0] zero_carry;
    wire [51:0] zero_bit;
    wire        low_26_zero;
    wire        low_27_zero;

    assign half_sum = far_big ^ far_small;
    assign zero_carry = {far_big[50:0] | far_small[50:0], subtract};
    assign zero_bit = ~(half_sum ^ zero_carry);
    assign low_26_zero = &zero_bit[25:0];
    assign low_27_zero = &zero_bit[26:0];

    // Far path rounding
    wire        far_upper;
    wire        round_upper;
    wire        round_lower;
    wire [22:0] far_fraction;
    wire        far_carry_upper;
    wire        far_carry_lower;
    wire [9:0]  far_exponent;

    assign far_upper = far_sum[51];
    assign round_upper = far_sum[27] & (~low_27_zero | far_sum[28]);
    assign round_lower = far_sum[26] & (~low_26_zero | far_sum[27]);
    assign far_fraction = far_upper ? (round_upper ? far_sum_upper[50:28] : far_sum[50:28])
                        : (round_lower ? far_sum_lower[49:27] : far_sum[49:27]);
    assign far_carry_upper = round_upper & far_sum_upper[52];
    assign far_carry_lower = round_lower & far_sum_lower[51];
    assign far_exponent = far_upper ? (far_carry_upper ? (subtract ? exponent_more : exponent_most) : (subtract ? exponent : exponent_more))
                        : (far_carry_lower ? (subtract ? exponent : exponent_more) : (subtract ? exponent_less : exponent));

    // Near path normalize and round
    wire [48:0] near_shifted;
    wire        near_sticky;
    wire        near_round;
    wire [24:0] near_incremented;
    wire [22:0] near_fraction;
    wire        near_carry;
    wire [9:0]  near_exponent;

    assign near_shifted = near_value << near_leading;
    assign near_sticky = ({1'b0, near_trailing} + {1'b0, near_leading}) < 7'd24;
    assign near_round = near_shifted[24] & (near_sticky | near_shifted[25]);
    assign near_incremented = {1'b0, near_shifted[48:25]} + 25'd1;
    assign near_fraction = near_round ? near_incremented[22:0] : near_shifted[47:25];
    assign near_carry = near_round & near_incremented[24];
    assign near_exponent = near_carry ? near_exponent_carry : near_exponent_base;

    // Range checks on the rounded exponent
    wire [9:0]  final_exponent;
    wire [22:0] final_fraction;
    wire        overflow;
    wire        underflow;

    assign final_exponent = near_path ? near_exponent : far_exponent;
    assign final_fraction = near_path ? near_fraction : far_fraction;
    assign overflow = ~final_exponent[9] & (final_exponent[8] | (&final_exponent[7:0]));
    assign underflow = final_exponent[9] | ~|final_exponent;

    // Result classes
    wire cancel;
    wire special;
    wire result_inf;
    wire result_zero;
    wire result_normal;
    wire result_sign;

    assign cancel = near_path & near_zero;
    assign special = special_nan | special_inf | special_zero | cancel;
    assign result_inf = ~special_nan & (special_inf | (~special & overflow));
    assign result_zero = ~special_nan & ~special_inf & (special_zero | cancel | (~special & underflow));
    assign result_normal = ~special & ~overflow & ~underflow;
    assign result_sign = (special_inf | special_zero) ? special_sign : (~cancel & sign);

    assign result[34] = special_nan;
    assign result[33] = result_inf;
    assign result[32] = result_zero;
    assign result[31] = ~special_nan & result_sign;
    assign result[30:23] = special_nan | result_inf ? 8'hFF : (result_normal ? final_exponent[7:0] : 8'h00);
    assign result[22:0] = special_nan ? 23'h400000 : (result_normal ? final_fraction : 23'd0);

endmodule
