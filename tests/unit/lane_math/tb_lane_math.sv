// ============================================================================
// tb_lane_math.sv : self-checking testbench for lane_math
// ============================================================================

module tb_lane_math;

    localparam integer RECORD_WORDS = 7;
    localparam integer MAX_RECORDS = 32768;

    reg         clk;
    reg         rst_n;
    reg         in_valid;
    reg  [1:0]  in_kind;
    reg  [31:0] in_a;
    reg  [31:0] in_b;
    reg  [31:0] in_c;
    reg  [4:0]  in_rd;
    reg         in_row_end;
    reg  [18:0] in_line;
    wire        out_res_valid;
    wire [18:0] out_res_line;
    wire [31:0] out_res_value;
    wire        out_reg_valid;
    wire [4:0]  out_reg_rd;
    wire [31:0] out_reg_value;
    wire        out_retire;

    lane_math dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_kind       (in_kind),
        .in_a          (in_a),
        .in_b          (in_b),
        .in_c          (in_c),
        .in_rd         (in_rd),
        .in_row_end    (in_row_end),
        .in_line       (in_line),
        .out_res_valid (out_res_valid),
        .out_res_line  (out_res_line),
        .out_res_value (out_res_value),
        .out_reg_valid (out_reg_valid),
        .out_reg_rd    (out_reg_rd),
        .out_reg_value (out_reg_value),
        .out_retire    (out_retire)
    );

    // Latencies come from the unit itself, so its parameters are checked
    integer reg_latency;
    integer res_latency;

    reg [31:0] vectors [0:RECORD_WORDS*MAX_RECORDS];
    reg [1023:0] vector_file;
    integer records;
    integer cycle;
    integer checks;
    integer errors;
    integer results;
    integer registers;
    integer retires;

    always #1 clk = ~clk;

    // ========================================================================
    // Checks
    // ========================================================================

    task automatic report(input [8*12-1:0] what, input integer index, input [31:0] got, input [31:0] expected);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("MISMATCH %0s record %0d cycle %0d: got %08h expected %08h", what, index, cycle, got, expected);
            end
        end
    endtask

    task automatic check_outputs;
        integer index;
        reg [31:0] expect_word;
        begin
            // register results and retire pulses
            index = cycle - reg_latency;
            expect_word = (index >= 0 && index < records) ? vectors[1 + index*RECORD_WORDS + 4] : 32'd0;
            checks = checks + 1;
            if (out_reg_valid !== expect_word[25]) begin
                report("reg_valid", index, {31'd0, out_reg_valid}, {31'd0, expect_word[25]});
            end else if (expect_word[25]) begin
                registers = registers + 1;
                if (out_reg_rd !== expect_word[23:19]) begin
                    report("reg_rd", index, {27'd0, out_reg_rd}, {27'd0, expect_word[23:19]});
                end
                if (out_reg_value !== vectors[1 + index*RECORD_WORDS + 6]) begin
                    report("reg_value", index, out_reg_value, vectors[1 + index*RECORD_WORDS + 6]);
                end
            end
            if (out_retire !== expect_word[24]) begin
                report("retire", index, {31'd0, out_retire}, {31'd0, expect_word[24]});
            end else if (expect_word[24]) begin
                retires = retires + 1;
            end

            // row results and STORE words
            index = cycle - res_latency;
            expect_word = (index >= 0 && index < records) ? vectors[1 + index*RECORD_WORDS + 4] : 32'd0;
            checks = checks + 1;
            if (out_res_valid !== expect_word[26]) begin
                report("res_valid", index, {31'd0, out_res_valid}, {31'd0, expect_word[26]});
            end else if (expect_word[26]) begin
                results = results + 1;
                if (out_res_line !== expect_word[18:0]) begin
                    report("res_line", index, {13'd0, out_res_line}, {13'd0, expect_word[18:0]});
                end
                if (out_res_value !== vectors[1 + index*RECORD_WORDS + 5]) begin
                    report("res_value", index, out_res_value, vectors[1 + index*RECORD_WORDS + 5]);
                end
            end
        end
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic drive(input integer index);
        reg [31:0] control;
        begin
            control = (index < records) ? vectors[1 + index*RECORD_WORDS] : 32'd0;
            in_valid = control[27];
            in_kind = control[26:25];
            in_row_end = control[24];
            in_rd = control[23:19];
            in_line = control[18:0];
            in_a = (index < records) ? vectors[1 + index*RECORD_WORDS + 1] : 32'hFFFFFFFF;
            in_b = (index < records) ? vectors[1 + index*RECORD_WORDS + 2] : 32'hFFFFFFFF;
            in_c = (index < records) ? vectors[1 + index*RECORD_WORDS + 3] : 32'hFFFFFFFF;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/cases/lane_math/random.hex";
        end
        reg_latency = dut.MATH_REG_LATENCY;
        res_latency = dut.MATH_RES_LATENCY;
        $readmemh(vector_file, vectors);
        records = vectors[0];
        if (records <= 0 || records > MAX_RECORDS) begin
            $fatal(1, "bad record count %0d in %0s", records, vector_file);
        end

        clk = 1'b0;
        rst_n = 1'b0;
        checks = 0;
        errors = 0;
        results = 0;
        registers = 0;
        retires = 0;
        in_valid = 1'b1;
        in_kind = 2'd0;
        in_row_end = 1'b1;
        in_rd = 5'd0;
        in_line = 19'd0;
        in_a = 32'd0;
        in_b = 32'd0;
        in_c = 32'd0;

        // Inputs are held active during reset, and nothing may come out.
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (cycle = 0; cycle < res_latency; cycle = cycle + 1) begin
            in_valid = 1'b0;
            in_row_end = 1'b0;
            @(negedge clk);
            if (out_res_valid !== 1'b0 || out_reg_valid !== 1'b0 || out_retire !== 1'b0) begin
                report("after_reset", -1, {29'd0, out_res_valid, out_reg_valid, out_retire}, 32'd0);
            end
        end

        for (cycle = 0; cycle < records + res_latency + 2; cycle = cycle + 1) begin
            drive(cycle);
            check_outputs();
            @(negedge clk);
        end

        $display("lane_math %0s: %0d records, %0d row results, %0d register results, %0d retires",
                 vector_file, records, results, registers, retires);
        $display("checks: %0d passed, %0d failed", checks - errors, errors);
        if (errors != 0) begin
            $fatal(1, "lane_math FAILED");
        end
        $finish;
    end

endmodule
