// ============================================================================
// tb_op_input.sv : operation decode, credits and broadcast timing
// ============================================================================

`timescale 1ns / 1ps

module tb_op_input;

    localparam GROUPS = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    reg         op_valid = 1'b0;
    wire        op_ready;
    reg  [95:0] op_data  = 96'd0;
    reg  [3:0]  op_free  = 4'd0;
    reg  [3:0]  ann_free = 4'd8;

    wire        lane_valid;
    wire [95:0] lane_data;
    wire        ann_valid;
    wire [1:0]  ann_kind;
    wire        ann_bank;
    wire [8:0]  ann_last;
    wire        op_err;
    wire        count_err;
    wire        op_stall;
    wire        busy;

    op_input dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_valid   (op_valid),
        .op_ready   (op_ready),
        .op_data    (op_data),
        .op_free    (op_free),
        .ann_free   (ann_free),
        .lane_valid (lane_valid),
        .lane_data  (lane_data),
        .ann_valid  (ann_valid),
        .ann_kind   (ann_kind),
        .ann_bank   (ann_bank),
        .ann_last   (ann_last),
        .op_err     (op_err),
        .count_err  (count_err),
        .op_stall   (op_stall),
        .busy       (busy)
    );

    int failures = 0;
    int cycle = 0;

    task automatic fail(input string text);
        $error("%s", text);
        failures++;
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Expected decode
    // ========================================================================
    function automatic int lane_op(input [95:0] data);
        int n;
        n = data[5:0];
        case (data[95:92])
            4'd1, 4'd5, 4'd8, 4'd9, 4'd10, 4'd11: return 1;
            4'd4: return (n >= 1 && n <= 32);
            default: return 0;
        endcase
    endfunction

    function automatic int ann_op(input [95:0] data);
        int n;
        int e;
        n = data[5:0];
        e = data[8:0];
        case (data[95:92])
            4'd1: return 1;
            4'd2: return (n >= 1 && n <= 32);
            4'd3: return (e >= 1 && e <= 256);
            default: return 0;
        endcase
    endfunction

    function automatic [11:0] ann_fields(input [95:0] data);
        case (data[95:92])
            4'd2: return {2'd2, data[16], 9'(data[5:0] - 1)};
            4'd3: return {2'd3, data[16], 9'(2 * data[8:0] - 1)};
            default: return {2'd1, data[16], 9'd15};
        endcase
    endfunction

    function automatic [95:0] random_op();
        reg [95:0] value;
        int pick;
        value = {$urandom, $urandom, $urandom};
        pick = $urandom % 10;
        case (pick)
            0: value[95:92] = 4'd1;
            1: value[95:92] = 4'd2;
            2: value[95:92] = 4'd3;
            3: value[95:92] = 4'd4;
            4: value[95:92] = 4'd5;
            5: value[95:92] = 4'd8 + ($urandom % 4);
            default: ;
        endcase
        if ($urandom % 2 == 0)
            value[5:0] = 6'($urandom % 34);
        if ($urandom % 2 == 0)
            value[8:0] = 9'($urandom % 258);
        return value;
    endfunction

    // ========================================================================
    // Partition stores and the fill's queue
    // ========================================================================
    // Each store frees an entry some cycles after it was written. The fill's
    // queue counts announcements from their arrival and frees them slowly.
    int store_used [GROUPS];
    int store_hold [GROUPS][$];
    int ann_used = 0;
    int free_percent = 30;
    int pop_percent  = 3;
    int hold_max     = 6;

    initial begin
        for (int g = 0; g < GROUPS; g++)
            store_used[g] = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            op_free <= 4'd0;
            for (int g = 0; g < GROUPS; g++) begin
                if (lane_valid) begin
                    store_used[g]++;
                    store_hold[g].push_back($urandom % (hold_max + 1));
                    if (store_used[g] > 8)
                        fail($sformatf("store of group %0d overflows", g));
                end
                if (store_hold[g].size() != 0) begin
                    if (store_hold[g][0] > 0)
                        store_hold[g][0]--;
                    else if (($urandom % 100) < free_percent) begin
                        void'(store_hold[g].pop_front());
                        store_used[g]--;
                        op_free[g] <= 1'b1;
                    end
                end
            end
            if (ann_valid)
                ann_used++;
            if (ann_used > 8)
                fail("announcement queue overflows");
            if (ann_used > 0 && ($urandom % 100) < pop_percent)
                ann_used--;
            ann_free <= 4'(8 - ann_used);
        end
    end

    // ========================================================================
    // Scoreboard
    // ========================================================================
    reg [95:0] sent [$];
    int        sent_cycle [$];
    int        taken = 0;
    int        lane_ops = 0;
    int        anns = 0;
    int        errors = 0;
    int        counts_held = 0;
    int        count_drops = 0;

    // Counts announced and not taken by an earlier COMPUTE, at most 64
    function automatic logic count_over(input [95:0] data);
        int n;
        n = data[5:0];
        if (data[95:92] == 4'd2 && ann_op(data)) begin
            if (counts_held + n > 64)
                return 1'b1;
            counts_held += n;
        end else if (data[95:92] == 4'd4 && lane_op(data)) begin
            counts_held = counts_held > n ? counts_held - n : 0;
        end
        return 1'b0;
    endfunction

    always @(posedge clk) begin
        if (rst_n && op_valid && op_ready) begin
            sent.push_back(op_data);
            sent_cycle.push_back(cycle);
            taken++;
        end
    end

    // Decode results appear two cycles after the acceptance
    always @(posedge clk) begin
        if (rst_n) begin
            if (sent.size() != 0 && sent_cycle[0] == cycle - 2) begin
                reg [95:0] data;
                reg        over;
                reg [11:0] fields;
                data = sent.pop_front();
                over = count_over(data);
                fields = ann_fields(data);
                if (over)
                    fields[11:10] = 2'd0;
                void'(sent_cycle.pop_front());
                if (lane_valid !== lane_op(data))
                    fail($sformatf("op %h: lane_valid %b", data, lane_valid));
                if (lane_valid && lane_data !== data)
                    fail($sformatf("op %h: lane_data %h", data, lane_data));
                if (ann_valid !== ann_op(data))
                    fail($sformatf("op %h: ann_valid %b", data, ann_valid));
                if (ann_valid && {ann_kind, ann_bank, ann_last} !== fields)
                    fail($sformatf("op %h: announcement %h, expected %h", data, {ann_kind, ann_bank, ann_last}, fields));
                if (count_err !== over)
                    fail($sformatf("op %h: count_err %b", data, count_err));
                count_drops += over;
                if (op_err !== !(lane_op(data) || ann_op(data)))
                    fail($sformatf("op %h: op_err %b", data, op_err));
                lane_ops += lane_op(data);
                anns += ann_op(data);
                errors += op_err;
            end else if (lane_valid || ann_valid || op_err || count_err) begin
                fail("decode output without an operation two cycles before");
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    task automatic send_ops(input int count, input int gap_percent);
        for (int i = 0; i < count; i++) begin
            @(negedge clk);
            while (($urandom % 100) < gap_percent) begin
                op_valid = 1'b0;
                @(negedge clk);
            end
            op_valid = 1'b1;
            op_data  = random_op();
            do
                @(negedge clk);
            while (!(taken > i + sent_before));
            op_valid = 1'b0;
        end
    endtask

    int sent_before = 0;
    int start_cycle;
    int stream_cycles;

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // op_ready rises within four cycles of the reset release
        repeat (4) @(negedge clk);
        if (!op_ready)
            fail("op_ready low four cycles after reset");

        // Random operations against slow stores
        send_ops(2000, 20);
        sent_before = taken;

        // Back-to-back announcements into a fill that takes none
        pop_percent = 0;
        for (int i = 0; i < 12; i++) begin
            op_valid = 1'b1;
            op_data  = {4'd2, 86'd0, 6'd4};
            repeat (30) begin
                @(negedge clk);
                if (taken > sent_before + i)
                    break;
            end
        end
        op_valid = 1'b0;
        if (ann_used != 8)
            fail($sformatf("%0d announcements held with the fill stopped, expected 8", ann_used));
        pop_percent = 100;
        repeat (20) @(negedge clk);
        sent_before = taken;

        // Back-to-back lane operations with stores that free at once
        free_percent = 100;
        pop_percent  = 100;
        hold_max     = 0;
        repeat (40) @(negedge clk);
        start_cycle = cycle;
        for (int i = 0; i < 64; i++) begin
            op_valid = 1'b1;
            op_data  = {4'd8, 92'(i)};
            do
                @(negedge clk);
            while (!(taken > sent_before + i));
        end
        op_valid = 1'b0;
        stream_cycles = cycle - start_cycle;
        $display("64 register operations accepted in %0d cycles", stream_cycles);
        if (stream_cycles > 65)
            fail($sformatf("64 operations took %0d cycles with free stores", stream_cycles));

        repeat (40) @(negedge clk);
        if (busy)
            fail("busy after every store entry was freed");
        $display("%0d operations: %0d to the lanes, %0d announcements, %0d refused, %0d count drops", taken, lane_ops,
                 anns, errors, count_drops);
        if (count_drops == 0)
            fail("no LOAD_CNT went past the count queue");
        if (failures == 0)
            $display("TB_OP_INPUT PASS");
        else
            $fatal(1, "TB_OP_INPUT FAIL: %0d failures", failures);
        $finish;
    end

    initial begin
        #100000;
        $fatal(1, "TB_OP_INPUT FAIL: watchdog at cycle %0d", cycle);
    end

endmodule
