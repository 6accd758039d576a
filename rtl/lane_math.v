// ============================================================================
// lane_math.v : FP32 multiply-accumulate pipeline of one lane
// ============================================================================

module lane_math #(
    parameter MATH_REG_LATENCY = 6,
    parameter MATH_RES_LATENCY = 9
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [1:0]  in_kind,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [31:0] in_c,
    input  wire [4:0]  in_rd,
    input  wire        in_row_end,
    input  wire [18:0] in_line,
    output reg         out_res_valid,
    output reg  [18:0] out_res_line,
    output reg  [31:0] out_res_value,
    output reg         out_reg_valid,
    output reg  [4:0]  out_reg_rd,
    output reg  [31:0] out_reg_value,
    output reg         out_retire
);

    localparam [1:0] KIND_ENTRY = 2'd0;
    localparam [1:0] KIND_MADD  = 2'd1;
    localparam [1:0] KIND_MOVE  = 2'd2;
    localparam [1:0] KIND_STORE = 2'd3;

    localparam [34:0] POSITIVE_ZERO = {3'b001, 32'd0};

    // ========================================================================
    // Row state
    // ========================================================================

    // Entries seen in the current row (saturating at 2) and the parity of the
    // next entry. A row end without an entry ends the row after the entries
    // already seen.
    reg  [1:0] row_count;
    reg        row_parity;
    wire       take_entry;
    wire       take_row_end;

    assign take_entry = in_valid & (in_kind == KIND_ENTRY);
    assign take_row_end = in_row_end & (take_entry | ~in_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 2'd0;
            row_parity <= 1'b0;
        end else if (take_row_end) begin
            row_count <= 2'd0;
            row_parity <= 1'b0;
        end else if (take_entry) begin
            row_count <= (row_count == 2'd2) ? 2'd2 : row_count + 2'd1;
            row_parity <= ~row_parity;
        end
    end

    // ========================================================================
    // G4: operand register
    // ========================================================================

    reg        g4_entry;
    reg        g4_madd;
    reg        g4_move;
    reg        g4_store;
    reg        g4_row_end;
    reg        g4_parity;
    reg        g4_first;
    reg        g4_sum0_valid;
    reg        g4_sum1_valid;
    reg [4:0]  g4_rd;
    reg [18:0] g4_line;
    reg [31:0] g4_a;
    reg [31:0] g4_b;
    reg [31:0] g4_pass;

    always @(posedge clk) begin
        if (!rst_n) begin
            g4_entry <= 1'b0;
            g4_madd <= 1'b0;
            g4_move <= 1'b0;
            g4_store <= 1'b0;
            g4_row_end <= 1'b0;
        end else begin
            g4_entry <= take_entry;
            g4_madd <= in_valid & (in_kind == KIND_MADD);
            g4_move <= in_valid & (in_kind == KIND_MOVE);
            g4_store <= in_valid & (in_kind == KIND_STORE);
            g4_row_end <= take_row_end;
        end
    end

    // A partial sum is in use at the row end once an entry has written it.
    always @(posedge clk) begin
        g4_parity <= row_parity;
        g4_first <= ~row_count[1];
        g4_sum0_valid <= take_entry | (row_count != 2'd0);
        g4_sum1_valid <= take_entry ? (row_count != 2'd0) : row_count[1];
        g4_rd <= in_rd;
        g4_line <= in_line;
        g4_a <= in_a;
        g4_b <= in_b;
        g4_pass <= (in_kind == KIND_MADD) ? in_c : in_a;
    end

    // ========================================================================
    // M1: partial products
    // ========================================================================

    wire         m1_product_nan;
    wire         m1_product_inf;
    wire         m1_product_zero;
    wire         m1_product_sign;
    wire [9:0]   m1_product_exponent;
    wire [287:0] m1_rows;

    fp_mul_partial u_mul_partial (
        .in_a             (g4_a),
        .in_b             (g4_b),
        .product_nan      (m1_product_nan),
        .product_inf      (m1_product_inf),
        .product_zero     (m1_product_zero),
        .product_sign     (m1_product_sign),
        .product_exponent (m1_product_exponent),
        .rows             (m1_rows)
    );

    reg          m1_entry;
    reg          m1_madd;
    reg          m1_move;
    reg          m1_store;
    reg          m1_row_end;
    reg          m1_parity;
    reg          m1_first;
    reg          m1_sum0_valid;
    reg          m1_sum1_valid;
    reg  [4:0]   m1_rd;
    reg  [18:0]  m1_line;
    reg  [31:0]  m1_pass;
    reg          m1_nan;
    reg          m1_inf;
    reg          m1_zero;
    reg          m1_sign;
    reg  [9:0]   m1_exponent;
    reg  [287:0] m1_row_sum;

    always @(posedge clk) begin
        if (!rst_n) begin
            m1_entry <= 1'b0;
            m1_madd <= 1'b0;
            m1_move <= 1'b0;
            m1_store <= 1'b0;
            m1_row_end <= 1'b0;
        end else begin
            m1_entry <= g4_entry;
            m1_madd <= g4_madd;
            m1_move <= g4_move;
            m1_store <= g4_store;
            m1_row_end <= g4_row_end;
        end
    end

    always @(posedge clk) begin
        m1_parity <= g4_parity;
        m1_first <= g4_first;
        m1_sum0_valid <= g4_sum0_valid;
        m1_sum1_valid <= g4_sum1_valid;
        m1_rd <= g4_rd;
        m1_line <= g4_line;
        m1_pass <= g4_pass;
        m1_nan <= m1_product_nan;
        m1_inf <= m1_product_inf;
        m1_zero <= m1_product_zero;
        m1_sign <= m1_product_sign;
        m1_exponent <= m1_product_exponent;
        m1_row_sum <= m1_rows;
    end

    // ========================================================================
    // M2: product
    // ========================================================================

    wire [47:0] m2_product_sum;
    wire [34:0] m2_pass_unpacked;

    fp_mul_final u_mul_final (
        .rows    (m1_row_sum),
        .product (m2_product_sum)
    );

    fp_unpack u_unpack_pass (
        .value    (m1_pass),
        .unpacked (m2_pass_unpacked)
    );

    reg         m2_entry;
    reg         m2_madd;
    reg         m2_move;
    reg         m2_store;
    reg         m2_row_end;
    reg         m2_parity;
    reg         m2_first;
    reg         m2_sum0_valid;
    reg         m2_sum1_valid;
    reg  [4:0]  m2_rd;
    reg  [18:0] m2_line;
    reg  [34:0] m2_pass;
    reg         m2_nan;
    reg         m2_inf;
    reg         m2_zero;
    reg         m2_sign;
    reg  [9:0]  m2_exponent;
    reg  [47:0] m2_product;
    reg         m2_normalize_difference;
    reg         m2_normalize_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            m2_entry <= 1'b0;
            m2_madd <= 1'b0;
            m2_move <= 1'b0;
            m2_store <= 1'b0;
            m2_row_end <= 1'b0;
        end else begin
            m2_entry <= m1_entry;
            m2_madd <= m1_madd;
            m2_move <= m1_move;
            m2_store <= m1_store;
            m2_row_end <= m1_row_end;
        end
    end

    always @(posedge clk) begin
        m2_parity <= m1_parity;
        m2_first <= m1_first;
        m2_sum0_valid <= m1_sum0_valid;
        m2_sum1_valid <= m1_sum1_valid;
        m2_rd <= m1_rd;
        m2_line <= m1_line;
        m2_pass <= m2_pass_unpacked;
        m2_nan <= m1_nan;
        m2_inf <= m1_inf;
        m2_zero <= m1_zero;
        m2_sign <= m1_sign;
        m2_exponent <= m1_exponent;
        m2_product <= m2_product_sum;
    end

    // Copies of the product's top bit for the exponent differences, which
    // would otherwise wait behind the buffer tree of the mantissa shift.
    always @(posedge clk) begin
        m2_normalize_difference <= m2_product_sum[47];
        m2_normalize_next <= m2_product_sum[47];
    end

    // ========================================================================
    // M3: normalize and addend exponent differences
    // ========================================================================

    wire [47:0] m3_product_mantissa;
    wire [9:0]  m3_product_exponent;
    wire [9:0]  m3_difference_exponent;

    assign m3_product_mantissa = m2_product[47] ? m2_product : {m2_product[46:0], 1'b0};
    assign m3_product_exponent = m2_product[47] ? m2_exponent + 10'd1 : m2_exponent;
    assign m3_difference_exponent = m2_normalize_difference ? m2_exponent + 10'd1 : m2_exponent;

    // The addend of each entry is the MADD addend, +0 for the first two
    // entries of a row, or a partial sum. Its exponent difference to the
    // product is formed here, so A1 starts from registers only. A partial sum
    // written in this cycle takes its difference from the rounding stage.
    reg  [34:0] partial_sum0;
    reg  [34:0] partial_sum1;
    wire [34:0] fixed_addend;

    assign fixed_addend = m2_madd ? m2_pass : POSITIVE_ZERO;

    reg         m3_entry;
    reg         m3_madd;
    reg         m3_move;
    reg         m3_store;
    reg         m3_row_end;
    reg         m3_parity;
    reg         m3_sum0_valid;
    reg         m3_sum1_valid;
    reg  [4:0]  m3_rd;
    reg  [18:0] m3_line;
    reg  [31:0] m3_pass;
    reg         m3_nan;
    reg         m3_inf;
    reg         m3_zero;
    reg         m3_sign;
    reg  [9:0]  m3_exponent;
    reg  [47:0] m3_mantissa;
    reg  [34:0] m3_fixed;
    reg  [9:0]  m3_fixed_difference_addend;
    reg  [9:0]  m3_fixed_difference_product;
    reg  [9:0]  sum0_difference_addend;
    reg  [9:0]  sum0_difference_product;
    reg  [9:0]  sum1_difference_addend;
    reg  [9:0]  sum1_difference_product;
    reg         m3_take_fixed;
    reg         m3_take_sum0;
    reg         m3_take_sum1;
    reg         m3_select_fixed;
    reg         m3_select_sum0;
    reg         m3_select_sum1;
    reg         m3_fixed_subtract;
    reg         sum0_subtract;
    reg         sum1_subtract;

    always @(posedge clk) begin
        if (!rst_n) begin
            m3_entry <= 1'b0;
            m3_madd <= 1'b0;
            m3_move <= 1'b0;
            m3_store <= 1'b0;
            m3_row_end <= 1'b0;
        end else begin
            m3_entry <= m2_entry;
            m3_madd <= m2_madd;
            m3_move <= m2_move;
            m3_store <= m2_store;
            m3_row_end <= m2_row_end;
        end
    end

    always @(posedge clk) begin
        m3_parity <= m2_parity;
        m3_sum0_valid <= m2_sum0_valid;
        m3_sum1_valid <= m2_sum1_valid;
        m3_rd <= m2_rd;
        m3_line <= m2_line;
        m3_pass <= m2_pass[31:0];
        m3_nan <= m2_nan;
        m3_inf <= m2_inf;
        m3_zero <= m2_zero;
        m3_sign <= m2_sign;
        m3_exponent <= m3_product_exponent;
        m3_mantissa <= m3_product_mantissa;
        m3_fixed <= fixed_addend;
        m3_fixed_difference_addend <= {2'b00, fixed_addend[30:23]} - m3_difference_exponent;
        m3_fixed_difference_product <= m3_difference_exponent - {2'b00, fixed_addend[30:23]};
        m3_take_fixed <= m2_madd | m2_first;
        m3_take_sum0 <= ~m2_madd & ~m2_first & ~m2_parity;
        m3_take_sum1 <= ~m2_madd & ~m2_first & m2_parity;
        m3_fixed_subtract <= fixed_addend[31] ^ m2_sign;
    end

    // A second copy of the addend choice drives the differences and the
    // subtract flag, to keep the wide addend select off their paths.
    always @(posedge clk) begin
        m3_select_fixed <= m2_madd | m2_first;
        m3_select_sum0 <= ~m2_madd & ~m2_first & ~m2_parity;
        m3_select_sum1 <= ~m2_madd & ~m2_first & m2_parity;
    end

    // ========================================================================
    // A1: addend select and alignment
    // ========================================================================

    wire [34:0] addend;
    wire [9:0]  addend_difference_addend;
    wire [9:0]  addend_difference_product;
    wire        addend_subtract;

    assign addend = ({35{m3_take_fixed}} & m3_fixed)
                  | ({35{m3_take_sum0}} & partial_sum0)
                  | ({35{m3_take_sum1}} & partial_sum1);
    assign addend_difference_addend = ({10{m3_select_fixed}} & m3_fixed_difference_addend)
                                    | ({10{m3_select_sum0}} & sum0_difference_addend)
                                    | ({10{m3_select_sum1}} & sum1_difference_addend);
    assign addend_difference_product = ({10{m3_select_fixed}} & m3_fixed_difference_product)
                                     | ({10{m3_select_sum0}} & sum0_difference_product)
                                     | ({10{m3_select_sum1}} & sum1_difference_product);
    assign addend_subtract = (m3_select_fixed & m3_fixed_subtract)
                           | (m3_select_sum0 & sum0_subtract)
                           | (m3_select_sum1 & sum1_subtract);

    wire        a1_special_nan;
    wire        a1_special_inf;
    wire        a1_special_zero;
    wire        a1_special_sign;
    wire        a1_near;
    wire        a1_sign;
    wire [9:0]  a1_exponent;
    wire [51:0] a1_far_big;
    wire [51:0] a1_far_small;
    wire [48:0] a1_near_value;
    wire [5:0]  a1_near_leading;
    wire        a1_near_zero;

    fp_add_align u_align (
        .addend             (addend),
        .difference_addend  (addend_difference_addend),
        .difference_product (addend_difference_product),
        .subtract           (addend_subtract),
        .product_nan        (m3_nan),
        .product_inf        (m3_inf),
        .product_zero       (m3_zero),
        .product_sign       (m3_sign),
        .product_exponent   (m3_exponent),
        .product_mantissa   (m3_mantissa),
        .special_nan        (a1_special_nan),
        .special_inf        (a1_special_inf),
        .special_zero       (a1_special_zero),
        .special_sign       (a1_special_sign),
        .near_path          (a1_near),
        .sign               (a1_sign),
        .exponent           (a1_exponent),
        .far_big            (a1_far_big),
        .far_small          (a1_far_small),
        .near_value         (a1_near_value),
        .near_leading       (a1_near_leading),
        .near_zero          (a1_near_zero)
    );

    reg         a1_entry;
    reg         a1_madd;
    reg         a1_move;
    reg         a1_store;
    reg         a1_row_end;
    reg         a1_parity;
    reg         a1_sum0_valid;
    reg         a1_sum1_valid;
    reg  [4:0]  a1_rd;
    reg  [18:0] a1_line;
    reg  [31:0] a1_pass;
    reg         a1_nan_q;
    reg         a1_inf_q;
    reg         a1_zero_q;
    reg         a1_special_sign_q;
    reg         a1_near_q;
    reg         a1_subtract_q;
    reg         a1_sign_q;
    reg  [9:0]  a1_exponent_q;
    reg  [51:0] a1_far_big_q;
    reg  [51:0] a1_far_small_q;
    reg  [48:0] a1_near_value_q;
    reg  [5:0]  a1_near_leading_q;
    reg         a1_near_zero_q;
    reg  [9:0]  a1_next_difference_addend [0:4];
    reg  [9:0]  a1_next_difference_product [0:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            a1_entry <= 1'b0;
            a1_madd <= 1'b0;
            a1_move <= 1'b0;
            a1_store <= 1'b0;
            a1_row_end <= 1'b0;
        end else begin
            a1_entry <= m3_entry;
            a1_madd <= m3_madd;
            a1_move <= m3_move;
            a1_store <= m3_store;
            a1_row_end <= m3_row_end;
        end
    end

    always @(posedge clk) begin
        a1_parity <= m3_parity;
        a1_sum0_valid <= m3_sum0_valid;
        a1_sum1_valid <= m3_sum1_valid;
        a1_rd <= m3_rd;
        a1_line <= m3_line;
        a1_pass <= m3_pass;
        a1_nan_q <= a1_special_nan;
        a1_inf_q <= a1_special_inf;
        a1_zero_q <= a1_special_zero;
        a1_special_sign_q <= a1_special_sign;
        a1_near_q <= a1_near;
        a1_subtract_q <= addend_subtract;
        a1_sign_q <= a1_sign;
        a1_exponent_q <= a1_exponent;
        a1_far_big_q <= a1_far_big;
        a1_far_small_q <= a1_far_small;
        a1_near_value_q <= a1_near_value;
        a1_near_leading_q <= a1_near_leading;
        a1_near_zero_q <= a1_near_zero;
    end

    // Differences of this result's exponent, offset by -2 to +2, to the
    // exponent of the product now in M2 before its normalize step. The
    // rounding stage picks one with the same late selects as the exponent.
    genvar j;

    generate
        for (j = 0; j < 5; j = j + 1) begin : g_next_difference
            always @(posedge clk) begin
                a1_next_difference_addend[j] <= a1_exponent + j - 10'd2 - m1_exponent;
                a1_next_difference_product[j] <= m1_exponent - a1_exponent - j + 10'd2;
            end
        end
    endgenerate

    // ========================================================================
    // A2: sum, round and write-back
    // ========================================================================

    wire [34:0] a2_result;
    wire [5:0]  a2_exponent_pick;
    wire [9:0]  a2_difference_addend;
    wire [9:0]  a2_difference_product;
    wire        write_sum0;
    wire        write_sum1;

    assign write_sum0 = a1_entry & ~a1_parity;
    assign write_sum1 = a1_entry & a1_parity;

    fp_add_round u_round (
        .special_nan   (a1_nan_q),
        .special_inf   (a1_inf_q),
        .special_zero  (a1_zero_q),
        .special_sign  (a1_special_sign_q),
        .near_path     (a1_near_q),
        .subtract      (a1_subtract_q),
        .sign          (a1_sign_q),
        .exponent      (a1_exponent_q),
        .far_big       (a1_far_big_q),
        .far_small     (a1_far_small_q),
        .near_value    (a1_near_value_q),
        .near_leading  (a1_near_leading_q),
        .near_zero     (a1_near_zero_q),
        .result        (a2_result),
        .exponent_pick (a2_exponent_pick)
    );

    // Exponent differences to the product in M3 for each exponent candidate.
    // A product normalized upwards moves every candidate down by one offset.
    wire        next_normalized;
    wire [9:0]  next_difference_addend [0:5];
    wire [9:0]  next_difference_product [0:5];
    wire [9:0]  near_base_addend;
    wire [9:0]  near_carry_addend;
    wire [9:0]  near_base_product;
    wire [9:0]  near_carry_product;

    assign next_normalized = m2_normalize_next;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_far_difference
            assign next_difference_addend[j] = next_normalized ? a1_next_difference_addend[j] : a1_next_difference_addend[j+1];
            assign next_difference_product[j] = next_normalized ? a1_next_difference_product[j] : a1_next_difference_product[j+1];
        end
    endgenerate

    assign near_base_addend = next_normalized ? a1_next_difference_addend[1] : a1_next_difference_addend[2];
    assign near_carry_addend = next_normalized ? a1_next_difference_addend[2] : a1_next_difference_addend[3];
    assign near_base_product = next_normalized ? a1_next_difference_product[1] : a1_next_difference_product[2];
    assign near_carry_product = next_normalized ? a1_next_difference_product[2] : a1_next_difference_product[3];
    assign next_difference_addend[4] = near_base_addend - {4'd0, a1_near_leading_q};
    assign next_difference_addend[5] = near_carry_addend - {4'd0, a1_near_leading_q};
    assign next_difference_product[4] = near_base_product + {4'd0, a1_near_leading_q};
    assign next_difference_product[5] = near_carry_product + {4'd0, a1_near_leading_q};

    assign a2_difference_addend = ({10{a2_exponent_pick[0]}} & next_difference_addend[0])
                                | ({10{a2_exponent_pick[1]}} & next_difference_addend[1])
                                | ({10{a2_exponent_pick[2]}} & next_difference_addend[2])
                                | ({10{a2_exponent_pick[3]}} & next_difference_addend[3])
                                | ({10{a2_exponent_pick[4]}} & next_difference_addend[4])
                                | ({10{a2_exponent_pick[5]}} & next_difference_addend[5]);
    assign a2_difference_product = ({10{a2_exponent_pick[0]}} & next_difference_product[0])
                                 | ({10{a2_exponent_pick[1]}} & next_difference_product[1])
                                 | ({10{a2_exponent_pick[2]}} & next_difference_product[2])
                                 | ({10{a2_exponent_pick[3]}} & next_difference_product[3])
                                 | ({10{a2_exponent_pick[4]}} & next_difference_product[4])
                                 | ({10{a2_exponent_pick[5]}} & next_difference_product[5]);

    // Partial sums
    always @(posedge clk) begin
        if (write_sum0) begin
            partial_sum0 <= a2_result;
        end
        if (write_sum1) begin
            partial_sum1 <= a2_result;
        end
    end

    // Differences and subtract flags of the partial sums against the product in M3
    always @(posedge clk) begin
        sum0_subtract <= (write_sum0 ? a2_result[31] : partial_sum0[31]) ^ m2_sign;
        sum1_subtract <= (write_sum1 ? a2_result[31] : partial_sum1[31]) ^ m2_sign;
        if (write_sum0) begin
            sum0_difference_addend <= a2_difference_addend;
            sum0_difference_product <= a2_difference_product;
        end else begin            sum0_difference_addend <= {2'b00, partial_sum0[30:23]} - m3_difference_exponent;
            sum0_difference_product <= m3_difference_exponent - {2'b00, partial_sum0[30:23]};
        end
        if (write_sum1) begin
            sum1_difference_addend <= a2_difference_addend;
            sum1_difference_product <= a2_difference_product;
        end else begin            sum1_difference_addend <= {2'b00, partial_sum1[30:23]} - m3_difference_exponent;
            sum1_difference_product <= m3_difference_exponent - {2'b00, partial_sum1[30:23]};
        end
    end

    // Register write-back
    always @(posedge clk) begin
        if (!rst_n) begin
            out_reg_valid <= 1'b0;
            out_retire <= 1'b0;
        end else begin
            out_reg_valid <= a1_madd | a1_move;
            out_retire <= a1_entry;
        end
    end

    always @(posedge clk) begin
        out_reg_rd <= a1_rd;
        out_reg_value <= a1_move ? a1_pass : (a2_result[34] ? 32'h7FC00000 : a2_result[31:0]);
    end

    // Row end operands, taking the entry's own result where it ends the row
    wire [34:0] reduce_sum0;
    wire [34:0] reduce_sum1;

    assign reduce_sum0 = ~a1_sum0_valid ? POSITIVE_ZERO : (write_sum0 ? a2_result : partial_sum0);
    assign reduce_sum1 = ~a1_sum1_valid ? POSITIVE_ZERO : (write_sum1 ? a2_result : partial_sum1);

    reg         r0_row_end;
    reg         r0_store;
    reg  [18:0] r0_line;
    reg  [31:0] r0_pass;
    reg  [34:0] r0_sum0;
    reg  [34:0] r0_sum1;

    always @(posedge clk) begin
        if (!rst_n) begin
            r0_row_end <= 1'b0;
            r0_store <= 1'b0;
        end else begin
            r0_row_end <= a1_row_end;
            r0_store <= a1_store;
        end
    end

    always @(posedge clk) begin
        r0_line <= a1_line;
        r0_pass <= a1_pass;
        r0_sum0 <= reduce_sum0;
        r0_sum1 <= reduce_sum1;
    end

    // ========================================================================
    // RD: reduction exponent differences
    // ========================================================================

    reg         rd_row_end;
    reg         rd_store;
    reg  [18:0] rd_line;
    reg  [31:0] rd_pass;
    reg  [34:0] rd_sum0;
    reg  [34:0] rd_sum1;
    reg  [9:0]  rd_difference_addend;
    reg  [9:0]  rd_difference_product;
    reg         rd_subtract;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_row_end <= 1'b0;
            rd_store <= 1'b0;
        end else begin
            rd_row_end <= r0_row_end;
            rd_store <= r0_store;
        end
    end

    always @(posedge clk) begin
        rd_line <= r0_line;
        rd_pass <= r0_pass;
        rd_sum0 <= r0_sum0;
        rd_sum1 <= r0_sum1;
        rd_difference_addend <= {2'b00, r0_sum0[30:23]} - {2'b00, r0_sum1[30:23]};
        rd_difference_product <= {2'b00, r0_sum1[30:23]} - {2'b00, r0_sum0[30:23]};
        rd_subtract <= r0_sum0[31] ^ r0_sum1[31];
    end

    // ========================================================================
    // R1: reduction alignment
    // ========================================================================

    wire        r1_special_nan;
    wire        r1_special_inf;
    wire        r1_special_zero;
    wire        r1_special_sign;
    wire        r1_near;
    wire        r1_sign;
    wire [9:0]  r1_exponent;
    wire [51:0] r1_far_big;
    wire [51:0] r1_far_small;
    wire [48:0] r1_near_value;
    wire [5:0]  r1_near_leading;
    wire        r1_near_zero;

    fp_add_align u_reduce_align (
        .addend             (rd_sum0),
        .difference_addend  (rd_difference_addend),
        .difference_product (rd_difference_product),
        .subtract           (rd_subtract),
        .product_nan        (rd_sum1[34]),
        .product_inf        (rd_sum1[33]),
        .product_zero       (rd_sum1[32]),
        .product_sign       (rd_sum1[31]),
        .product_exponent   ({2'b00, rd_sum1[30:23]}),
        .product_mantissa   ({1'b1, rd_sum1[22:0], 24'd0}),
        .special_nan        (r1_special_nan),
        .special_inf        (r1_special_inf),
        .special_zero       (r1_special_zero),
        .special_sign       (r1_special_sign),
        .near_path          (r1_near),
        .sign               (r1_sign),
        .exponent           (r1_exponent),
        .far_big            (r1_far_big),
        .far_small          (r1_far_small),
        .near_value         (r1_near_value),
        .near_leading       (r1_near_leading),
        .near_zero          (r1_near_zero)
    );

    reg         r1_row_end;
    reg         r1_store;
    reg  [18:0] r1_line;
    reg  [31:0] r1_pass;
    reg         r1_nan_q;
    reg         r1_inf_q;
    reg         r1_zero_q;
    reg         r1_special_sign_q;
    reg         r1_near_q;
    reg         r1_subtract_q;
    reg         r1_sign_q;
    reg  [9:0]  r1_exponent_q;
    reg  [51:0] r1_far_big_q;
    reg  [51:0] r1_far_small_q;
    reg  [48:0] r1_near_value_q;
    reg  [5:0]  r1_near_leading_q;
    reg         r1_near_zero_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            r1_row_end <= 1'b0;
            r1_store <= 1'b0;
        end else begin
            r1_row_end <= rd_row_end;
            r1_store <= rd_store;
        end
    end

    always @(posedge clk) begin
        r1_line <= rd_line;
        r1_pass <= rd_pass;
        r1_nan_q <= r1_special_nan;
        r1_inf_q <= r1_special_inf;
        r1_zero_q <= r1_special_zero;
        r1_special_sign_q <= r1_special_sign;
        r1_near_q <= r1_near;
        r1_subtract_q <= rd_subtract;
        r1_sign_q <= r1_sign;
        r1_exponent_q <= r1_exponent;
        r1_far_big_q <= r1_far_big;
        r1_far_small_q <= r1_far_small;
        r1_near_value_q <= r1_near_value;
        r1_near_leading_q <= r1_near_leading;
        r1_near_zero_q <= r1_near_zero;
    end

    // ========================================================================
    // R2: reduction round and result output
    // ========================================================================

    wire [34:0] r2_result;

    fp_add_round u_reduce_round (
        .special_nan   (r1_nan_q),
        .special_inf   (r1_inf_q),
        .special_zero  (r1_zero_q),
        .special_sign  (r1_special_sign_q),
        .near_path     (r1_near_q),
        .subtract      (r1_subtract_q),
        .sign          (r1_sign_q),
        .exponent      (r1_exponent_q),
        .far_big       (r1_far_big_q),
        .far_small     (r1_far_small_q),
        .near_value    (r1_near_value_q),
        .near_leading  (r1_near_leading_q),
        .near_zero     (r1_near_zero_q),
        .result        (r2_result),
        .exponent_pick ()
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_res_valid <= 1'b0;
        end else begin
            out_res_valid <= r1_row_end | r1_store;
        end
    end

    always @(posedge clk) begin
        out_res_line <= r1_line;
        out_res_value <= r1_store ? r1_pass : (r2_result[34] ? 32'h7FC00000 : r2_result[31:0]);
    end

endmodule
