// ============================================================================
// ref_model.sv : transaction-level reference model of Stack-VPU
// ============================================================================

`timescale 1ns / 1ps

module ref_model;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int LANES = 16;
    localparam int WIDE = 448;
    localparam int COUNT_DEPTH = 256;
    localparam int COUNT_QUEUE = 64;

`ifdef REVISION_B
    localparam bit REVISION_B = 1'b1;
`else
    localparam bit REVISION_B = 1'b0;
`endif

    localparam logic [31:0] FP_NAN = 32'h7FC0_0000;
    localparam logic [31:0] FP_ONE = 32'h3F80_0000;

    localparam logic [3:0] OP_LOAD_X = 4'd1;
    localparam logic [3:0] OP_LOAD_CNT = 4'd2;
    localparam logic [3:0] OP_LOAD_PAIR = 4'd3;
    localparam logic [3:0] OP_COMPUTE = 4'd4;
    localparam logic [3:0] OP_FLUSH = 4'd5;
    localparam logic [3:0] OP_SETI = 4'd8;
    localparam logic [3:0] OP_LOADX = 4'd9;
    localparam logic [3:0] OP_MADD = 4'd10;
    localparam logic [3:0] OP_STORE = 4'd11;

    // ------------------------------------------------------------------------
    // FP32 arithmetic
    // ------------------------------------------------------------------------

    // A class method is compiled once, where a module function would be
    // expanded at every call.
    class fp32_arith;

        static function logic [31:0] round_pack(input logic sign, input logic [WIDE-1:0] magnitude, input int scale);
            int top;
            int exponent;
            logic [24:0] kept;
            logic round_bit;
            logic sticky;
            logic [WIDE-1:0] below;

            top = 0;
            for (int i = WIDE - 1; i >= 0; i--) begin
                if (magnitude[i]) begin
                    top = i;
                    break;
                end
            end
            exponent = top + scale;

            if (top >= 24) begin
                kept = 25'(magnitude >> (top - 23));
                round_bit = magnitude[top - 24];
                below = magnitude & ((WIDE'(1) << (top - 24)) - WIDE'(1));
                sticky = |below;
                if (round_bit && (sticky || kept[0])) begin
                    kept = kept + 25'd1;
                end
            end else begin
                kept = 25'(magnitude << (23 - top));
            end
            if (kept[24]) begin
                kept = kept >> 1;
                exponent = exponent + 1;
            end

            if (exponent < -126) begin
                return {sign, 31'd0};
            end
            if (exponent > 127) begin
                return {sign, 8'hFF, 23'd0};
            end
            return {sign, 8'(exponent + 127), kept[22:0]};
        endfunction

        // r = round(a x b + c), once, with the exceptions of the interface
        static function logic [31:0] fp_fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
            logic zero_a;
            logic zero_b;
            logic zero_c;
            logic inf_a;
            logic inf_b;
            logic inf_c;
            logic nan_any;
            logic sign_p;
            logic zero_p;
            logic inf_p;
            logic [47:0] mantissa_p;
            int exponent_p;
            int exponent_c;
            int scale;
            logic [WIDE-1:0] term_p;
            logic [WIDE-1:0] term_c;

            zero_a = a[30:23] == 8'd0;
            zero_b = b[30:23] == 8'd0;
            zero_c = c[30:23] == 8'd0;
            inf_a = a[30:23] == 8'hFF && a[22:0] == 23'd0;
            inf_b = b[30:23] == 8'hFF && b[22:0] == 23'd0;
            inf_c = c[30:23] == 8'hFF && c[22:0] == 23'd0;
            nan_any = (a[30:23] == 8'hFF && a[22:0] != 23'd0)
                   || (b[30:23] == 8'hFF && b[22:0] != 23'd0)
                   || (c[30:23] == 8'hFF && c[22:0] != 23'd0);
            sign_p = a[31] ^ b[31];
            zero_p = zero_a || zero_b;
            inf_p = inf_a || inf_b;

            // specials
            if (nan_any) begin
                return FP_NAN;
            end
            if ((inf_a && zero_b) || (zero_a && inf_b)) begin
                return FP_NAN;
            end
            if (inf_p && inf_c && sign_p != c[31]) begin
                return FP_NAN;
            end
            if (inf_p) begin
                return {sign_p, 8'hFF, 23'd0};
            end
            if (inf_c) begin
                return {c[31], 8'hFF, 23'd0};
            end
            if (zero_p && zero_c) begin
                return {sign_p & c[31], 31'd0};
            end

            // exact terms on a common scale
            mantissa_p = {1'b1, a[22:0]} * {1'b1, b[22:0]};
            exponent_p = int'(a[30:23]) + int'(b[30:23]) - 300;
            exponent_c = int'(c[30:23]) - 150;
            if (zero_p) begin
                scale = exponent_c;
            end else if (zero_c) begin
                scale = exponent_p;
            end else begin
                scale = exponent_p < exponent_c ? exponent_p : exponent_c;
            end
            term_p = zero_p ? '0 : (WIDE'(mantissa_p) << (exponent_p - scale));
            term_c = zero_c ? '0 : (WIDE'({1'b1, c[22:0]}) << (exponent_c - scale));

            // exact sum, then one rounding
            if (sign_p == c[31]) begin
                return round_pack(sign_p, term_p + term_c, scale);
            end
            if (term_p > term_c) begin
                return round_pack(sign_p, term_p - term_c, scale);
            end
            if (term_c > term_p) begin
                return round_pack(c[31], term_c - term_p, scale);
            end
            return 32'd0;
        endfunction

    endclass

    function automatic logic [31:0] fp_fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return fp32_arith::fp_fma(a, b, c);
    endfunction

    function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
        return fp_fma(a, FP_ONE, b);
    endfunction

    // ------------------------------------------------------------------------
    // Architectural state
    // ------------------------------------------------------------------------

    logic [31:0] x_ram [256];
    logic [63:0] bank [2][LANES][256];
    logic [27:0] count_queue [LANES][COUNT_DEPTH];
    int count_head [LANES];
    int count_tail [LANES];
    logic [31:0] registers [32];
    logic register_set [32];

    // Loop bounds set at run time keep the simulator's compiler from
    // unrolling the model
    int lanes;
    int beat_words;

    logic fill_error;
    logic op_error;
    logic count_error;
    logic partial_flag;
    longint entries_retired;
    longint rows_produced;
    int model_errors;

    // ------------------------------------------------------------------------
    // Input streams
    // ------------------------------------------------------------------------

    logic [95:0] op_stream [$];
    logic [512:0] fill_stream [$];

    // ------------------------------------------------------------------------
    // Expected contributions
    // ------------------------------------------------------------------------

    // Key: {packet[8:0], line[18:0], lane[3:0], value[31:0]}
    int expected [logic [63:0]];
    int expected_order [logic [63:0]][$];
    int lane_order [LANES];
    int packet_total [512];
    int packets_closed;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    function automatic void model_error(input string message);
        model_errors++;
        $display("BENCH FAIL: reference model: %s", message);
        $error("reference model: %s", message);
    endfunction

    function automatic void reset();
        for (int lane = 0; lane < lanes; lane++) begin
            count_head[lane] = 0;
            count_tail[lane] = 0;
        end
        for (int index = 0; index < 32; index++) begin
            register_set[index] = 1'b0;
        end
        for (int index = 0; index < 512; index++) begin
            packet_total[index] = 0;
        end
        fill_error = 1'b0;
        op_error = 1'b0;
        count_error = 1'b0;
        partial_flag = 1'b0;
        entries_retired = 0;
        rows_produced = 0;
        packets_closed = 0;
        expected.delete();
        expected_order.delete();
        for (int lane = 0; lane < LANES; lane++) begin
            lane_order[lane] = 0;
        end
        op_stream.delete();
        fill_stream.delete();
    endfunction

    function automatic void push_op(input logic [95:0] op);
        op_stream.push_back(op);
    endfunction

    function automatic void push_fill(input logic [511:0] data, input logic last);
        fill_stream.push_back({last, data});
    endfunction

    function automatic void clear_flags(input logic clear_fill, input logic clear_op);
        if (clear_fill) begin
            fill_error = 1'b0;
        end
        if (clear_op) begin
            op_error = 1'b0;
        end
    endfunction

    function automatic void clear_count_error();
        count_error = 1'b0;
    endfunction

    // The bench reports every line that leaves partly valid. Revision A has
    // no flag, and its STATUS bit 10 reads 0.
    function automatic void partial_eviction();
        if (REVISION_B) begin
            partial_flag = 1'b1;
        end
    endfunction

    function automatic void clear_partial();
        partial_flag = 1'b0;
    endfunction

    function automatic int pending_ops();
        return op_stream.size();
    endfunction

    function automatic int outstanding(input int packet);
        int total;
        total = 0;
        foreach (expected[key]) begin
            if (int'(key[63:55]) == packet) begin
                total += expected[key];
            end
        end
        return total;
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    function automatic void expect_word(input logic [18:0] line, input int lane, input logic [31:0] value);
        logic [63:0] key;
        key = {9'(packets_closed), line, 4'(lane), value};
        if (expected.exists(key)) begin
            expected[key] = expected[key] + 1;
        end else begin
            expected[key] = 1;
        end
        packet_total[packets_closed % 512]++;
        expected_order[key].push_back(lane_order[lane]);
        lane_order[lane]++;
    endfunction

    // Returns 1 and removes the contribution when it was expected in the
    // packet. order is the word's place among its lane's results; of equal
    // words the earliest is given.
    function automatic logic take(input int packet, input logic [18:0] line, input int lane, input logic [31:0] value,
                                  output int order);
        logic [63:0] key;
        key = {9'(packet), line, 4'(lane), value};
        order = -1;
        if (!expected.exists(key)) begin
            return 1'b0;
        end
        order = expected_order[key].pop_front();
        if (expected_order[key].size() == 0) begin
            expected_order.delete(key);
        end
        if (expected[key] == 1) begin
            expected.delete(key);
        end else begin
            expected[key] = expected[key] - 1;
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Fill announcements
    // ------------------------------------------------------------------------

    // Returns 0 while the fill stream does not yet hold every beat that the
    // announcement takes, including the beats dropped after a long fill.
    function automatic logic fill_ready(input int announced);
        int index;
        for (index = 0; index < announced; index++) begin
            if (index >= fill_stream.size()) begin
                return 1'b0;
            end
            if (fill_stream[index][512]) begin
                return 1'b1;
            end
        end
        for (; index < fill_stream.size(); index++) begin
            if (fill_stream[index][512]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Takes one announcement's beats; missing beats come back as padding
    function automatic void take_fill(input int announced, input logic [511:0] padding, ref logic [511:0] beats [512]);
        int index;
        logic [512:0] beat;
        logic ended;

        ended = 1'b0;
        for (index = 0; index < announced; index++) begin
            if (ended) begin
                beats[index] = padding;
            end else begin
                beat = fill_stream.pop_front();
                beats[index] = beat[511:0];
                if (beat[512] && index != announced - 1) begin
                    fill_error = 1'b1;
                    ended = 1'b1;
                end else if (!beat[512] && index == announced - 1) begin
                    fill_error = 1'b1;
                    do begin
                        beat = fill_stream.pop_front();
                    end while (!beat[512]);
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Operations
    // ------------------------------------------------------------------------

    function automatic void compute(input int bank_index, input int rows);
        logic [27:0] entry;
        logic [18:0] line;
        int length;
        int address;
        logic [31:0] partial [2];
        logic [63:0] pair;
        logic [31:0] result;

        for (int lane = 0; lane < lanes; lane++) begin
            address = 0;
            for (int row = 0; row < rows; row++) begin
                if (count_head[lane] == count_tail[lane]) begin
                    model_error($sformatf("lane %0d has no count for row %0d of a COMPUTE", lane, row));
                    return;
                end
                entry = count_queue[lane][count_head[lane] % COUNT_DEPTH];
                count_head[lane]++;
                line = entry[27:9];
                length = int'(entry[8:0]);
                if (length >= 1 && length <= 256) begin
                    partial[0] = 32'd0;
                    partial[1] = 32'd0;
                    for (int n = 0; n < length; n++) begin
                        if (address > 255) begin
                            model_error($sformatf("lane %0d runs past the end of bank %0d", lane, bank_index));
                            return;
                        end
                        pair = bank[bank_index][lane][address];
                        address++;
                        partial[n % 2] = fp_fma(pair[31:0], x_ram[pair[39:32]], partial[n % 2]);
                    end
                    result = fp_add(partial[0], partial[1]);
                    entries_retired += length;
                    rows_produced++;
                    expect_word(line, lane, result);
                end else if (REVISION_B && length == 0) begin
                    rows_produced++;
                    expect_word(line, lane, 32'd0);
                end
            end
        end
    endfunction

    function automatic logic [31:0] read_register(input logic [4:0] index);
        if (!register_set[index]) begin
            model_error($sformatf("register r%0d is read before it is written", index));
        end
        return registers[index];
    endfunction

    function automatic void write_register(input logic [4:0] index, input logic [31:0] value);
        registers[index] = value;
        register_set[index] = 1'b1;
    endfunction

    // Returns 0 when the operation waits for fill beats not yet pushed
    function automatic logic execute(input logic [95:0] op);
        logic [511:0] beats [512];
        int announced;
        int rows;
        logic [511:0] padding;

        case (op[95:92])
            OP_LOAD_X: begin
                if (!fill_ready(16)) begin
                    return 1'b0;
                end
                take_fill(16, '0, beats);
                for (int j = 0; j < beat_words; j++) begin
                    for (int i = 0; i < beat_words; i++) begin
                        x_ram[16 * j + i] = beats[j][32 * i +: 32];
                    end
                end
            end
            OP_LOAD_CNT: begin
                announced = int'(op[5:0]);
                if (announced < 1 || announced > 32) begin
                    op_error = 1'b1;
                    return 1'b1;
                end
                if (!fill_ready(announced)) begin
                    return 1'b0;
                end
                for (int lane = 0; lane < lanes; lane++) begin
                    padding[32 * lane +: 32] = 32'd511;
                end
                take_fill(announced, padding, beats);

                // counts beyond the queue are dropped with their beats
                if (count_tail[0] - count_head[0] + announced > COUNT_QUEUE) begin
                    count_error = 1'b1;
                    return 1'b1;
                end
                for (int j = 0; j < announced; j++) begin
                    for (int lane = 0; lane < lanes; lane++) begin
                        if (count_tail[lane] - count_head[lane] >= COUNT_DEPTH) begin
                            model_error($sformatf("count queue of lane %0d overflows", lane));
                        end
                        count_queue[lane][count_tail[lane] % COUNT_DEPTH] = beats[j][32 * lane +: 28];
                        count_tail[lane]++;
                    end
                end
            end
            OP_LOAD_PAIR: begin
                announced = int'(op[8:0]);
                if (announced < 1 || announced > 256) begin
                    op_error = 1'b1;
                    return 1'b1;
                end
                if (!fill_ready(2 * announced)) begin
                    return 1'b0;
                end
                take_fill(2 * announced, '0, beats);
                for (int i = 0; i < announced; i++) begin
                    for (int m = 0; m < lanes / 2; m++) begin
                        bank[op[16]][m][i] = beats[2 * i][64 * m +: 64];
                        bank[op[16]][m + 8][i] = beats[2 * i + 1][64 * m +: 64];
                    end
                end
            end
            OP_COMPUTE: begin
                rows = int'(op[5:0]);
                if (rows < 1 || rows > 32) begin
                    op_error = 1'b1;
                    return 1'b1;
                end
                compute(int'(op[16]), rows);
            end
            OP_FLUSH: begin
                packets_closed++;
                packet_total[packets_closed % 512] = 0;
            end
            OP_SETI: begin
                write_register(op[36:32], op[31:0]);
            end
            OP_LOADX: begin
                write_register(op[36:32], x_ram[op[7:0]]);
            end
            OP_MADD: begin
                write_register(op[36:32], fp_fma(read_register(op[44:40]), read_register(op[52:48]), read_register(op[60:56])));
            end
            OP_STORE: begin
                for (int lane = 0; lane < lanes; lane++) begin
                    expect_word(op[18:0], lane, read_register(op[44:40]));
                end
            end
            default: begin
                op_error = 1'b1;
            end
        endcase
        return 1'b1;
    endfunction

    function automatic void process();
        while (op_stream.size() > 0) begin
            if (!execute(op_stream[0])) begin
                return;
            end
            void'(op_stream.pop_front());
        end
    endfunction

    initial begin
        lanes = LANES;
        beat_words = 16;
        model_errors = 0;
        reset();
    end

endmodule
