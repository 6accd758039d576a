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
    input  wire        near_zero,
    output wire [34:0] result,
    output wire [5:0]  exponent_pick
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

    // Sticky: a set bit of the difference that lands below the round bit
    wire [23:0] near_below;

    genvar i;

    generate
        for (i = 0; i < 24; i = i + 1) begin : g_below
            assign near_below[i] = near_value[i] & (near_leading <= 6'd23 - i);
        end
    endgenerate

    assign near_shifted = near_value << near_leading;
    assign near_sticky = |near_below;
    assign near_round = near_shifted[24] & (near_sticky | near_shifted[25]);
    assign near_incremented = {1'b0, near_shifted[48:25]} + 25'd1;
    assign near_fraction = near_round ? near_incremented[22:0] : near_shifted[47:25];
    assign near_carry = near_round & near_incremented[24];
    assign near_exponent = near_carry ? near_exponent_carry : near_exponent_base;

    // Range checks on every exponent candidate, selected with it
    wire [5:0] candidate_overflow;
    wire [5:0] candidate_underflow;
    wire [9:0] candidate [0:5];

    assign candidate[0] = exponent_less;
    assign candidate[1] = exponent;
    assign candidate[2] = exponent_more;
    assign candidate[3] = exponent_most;
    assign candidate[4] = near_exponent_base;
    assign candidate[5] = near_exponent_carry;

    generate
        for (i = 0; i < 6; i = i + 1) begin : g_range
            assign candidate_overflow[i] = ~candidate[i][9] & (candidate[i][8] | (&candidate[i][7:0]));
            assign candidate_underflow[i] = candidate[i][9] | ~|candidate[i];
        end
    endgenerate

    wire        far_overflow;
    wire        far_underflow;
    wire        near_overflow;
    wire        near_underflow;
    wire [9:0]  final_exponent;
    wire [22:0] final_fraction;
    wire        overflow;
    wire        underflow;

    assign far_overflow = far_upper ? (far_carry_upper ? (subtract ? candidate_overflow[2] : candidate_overflow[3]) : (subtract ? candidate_overflow[1] : candidate_overflow[2]))
                        : (far_carry_lower ? (subtract ? candidate_overflow[1] : candidate_overflow[2]) : (subtract ? candidate_overflow[0] : candidate_overflow[1]));
    assign far_underflow = far_upper ? (far_carry_upper ? (subtract ? candidate_underflow[2] : candidate_underflow[3]) : (subtract ? candidate_underflow[1] : candidate_underflow[2]))
                         : (far_carry_lower ? (subtract ? candidate_underflow[1] : candidate_underflow[2]) : (subtract ? candidate_underflow[0] : candidate_underflow[1]));
    assign near_overflow = near_carry ? candidate_overflow[5] : candidate_overflow[4];
    assign near_underflow = near_carry ? candidate_underflow[5] : candidate_underflow[4];

    assign final_exponent = near_path ? near_exponent : far_exponent;
    assign final_fraction = near_path ? near_fraction : far_fraction;
    assign overflow = near_path ? near_overflow : far_overflow;
    assign underflow = near_path ? near_underflow : far_underflow;

    // One-hot choice among less, exponent, more, most, near base and near
    // carry, for a caller that keeps its own copies of those candidates
    assign exponent_pick[0] = ~near_path & ~far_upper & ~far_carry_lower & subtract;
    assign exponent_pick[1] = ~near_path & (far_upper ? (~far_carry_upper & subtract) : (far_carry_lower ? subtract : ~subtract));
    assign exponent_pick[2] = ~near_path & (far_upper ? (far_carry_upper ? subtract : ~subtract) : (far_carry_lower & ~subtract));
    assign exponent_pick[3] = ~near_path & far_upper & far_carry_upper & ~subtract;
    assign exponent_pick[4] = near_path & ~near_carry;
    assign exponent_pick[5] = near_path & near_carry;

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
