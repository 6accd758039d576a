// ============================================================================
// tb_xprop.sv : four-state run from X through both resets
// ============================================================================

`timescale 1ns / 1ps

module tb_xprop;

    localparam logic [3:0] OP_FLUSH = 4'd5;
    localparam logic [3:0] OP_SETI  = 4'd8;
    localparam logic [3:0] OP_STORE = 4'd11;

    localparam logic [11:0] REG_ID     = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [31:0] ID_VALUE   = 32'h5650_5501;

    localparam int OP_WAIT_LIMIT     = 1000;
    localparam int FLUSH_WAIT_LIMIT  = 4000;
    localparam int AHB_WAIT_LIMIT    = 200;
    localparam int BUSY_READ_LIMIT   = 50;
    localparam int RESET_CYCLES      = 8;
    localparam int STALL_CYCLES      = 4;

    // ========================================================================
    // Clocks
    // ========================================================================
    logic core_clk = 1'b0;
    logic hclk     = 1'b0;

    always #0.4545 core_clk = ~core_clk;

    // hclk starts off the core_clk grid so the two never share an edge
    initial begin
        #0.31;
        forever #1.25 hclk = ~hclk;
    end

    // ========================================================================
    // Block under test
    // ========================================================================
    // Every input holds a known idle value from time 0, and the block's own
    // state starts unknown.
    logic         core_rst_n  = 1'b0;
    logic         hresetn     = 1'b0;

    logic         op_valid    = 1'b0;
    logic [95:0]  op_data     = '0;
    logic         fill_tvalid = 1'b0;
    logic [511:0] fill_tdata  = '0;
    logic         fill_tlast  = 1'b0;
    logic         res_tready  = 1'b1;

    logic         ahb_hsel    = 1'b0;
    logic [11:0]  ahb_haddr   = '0;
    logic [1:0]   ahb_htrans  = 2'b00;
    logic         ahb_hwrite  = 1'b0;
    logic [2:0]   ahb_hsize   = 3'd2;
    logic [31:0]  ahb_hwdata  = '0;
    logic         ahb_hready  = 1'b1;

    logic         scan_en     = 1'b0;
    logic         scan_mode   = 1'b0;
    logic [8:0]   scan_in     = '0;

    wire          op_ready;
    wire          fill_tready;
    wire          res_tvalid;
    wire [511:0]  res_tdata;
    wire [63:0]   res_tkeep;
    wire [18:0]   res_tuser;
    wire          res_tlast;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire [31:0]   ahb_hrdata;
    wire [8:0]    scan_out;

    stack_vpu u_dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .op_valid      (op_valid),
        .op_ready      (op_ready),
        .op_data       (op_data),
        .fill_tvalid   (fill_tvalid),
        .fill_tready   (fill_tready),
        .fill_tdata    (fill_tdata),
        .fill_tlast    (fill_tlast),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .res_tdata     (res_tdata),
        .res_tkeep     (res_tkeep),
        .res_tuser     (res_tuser),
        .res_tlast     (res_tlast),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Failure log
    // ========================================================================
    int    failures;
    string first_failure;
    bit    reported[string];

    // Only the first failure of each kind is printed, so a signal stuck at X
    // does not bury the others.
    task automatic fail(input string kind, input string message);
        string line;
        line = $sformatf("%s at %t", message, $realtime);
        failures++;
        if (failures == 1) begin
            first_failure = line;
        end
        if (!reported.exists(kind)) begin
            reported[kind] = 1'b1;
            $display("xprop: %s", line);
        end
    endtask

    task automatic expect_known(input string name, input logic [511:0] value, input int width);
        string text;
        if ($isunknown(value)) begin
            text = $sformatf("%h", value);
            text = text.substr(text.len() - (width + 3) / 4, text.len() - 1);
            fail(name, $sformatf("%s is unknown (%s)", name, text));
        end
    endtask

    // ========================================================================
    // Output checks
    // ========================================================================
    bit core_armed;
    bit ahb_armed;

    // Sampled at the rising edge, as a receiver sees them.
    always @(posedge core_clk) begin
        if (core_armed) begin
            expect_known("op_ready", op_ready, $bits(op_ready));
            expect_known("fill_tready", fill_tready, $bits(fill_tready));
            expect_known("res_tvalid", res_tvalid, $bits(res_tvalid));
            if (res_tvalid === 1'b1) begin
                expect_known("res_tlast", res_tlast, $bits(res_tlast));
                expect_known("res_tkeep", res_tkeep, $bits(res_tkeep));
                expect_known("res_tuser", res_tuser, $bits(res_tuser));
            end
        end

        // readies and valid low in core reset
        if (core_rst_n === 1'b0) begin
            if (op_ready !== 1'b0 || fill_tready !== 1'b0 || res_tvalid !== 1'b0) begin
                fail("reset ports", $sformatf("core reset with op_ready %b fill_tready %b res_tvalid %b",
                                              op_ready, fill_tready, res_tvalid));
            end
        end
    end

    always @(posedge hclk) begin
        if (ahb_armed) begin
            expect_known("ahb_hreadyout", ahb_hreadyout, $bits(ahb_hreadyout));
            expect_known("ahb_hresp", ahb_hresp, $bits(ahb_hresp));
        end
    end

    // ========================================================================
    // Result beats
    // ========================================================================
    // Words expected in the current packet, keyed by line * 16 + word.
    logic [31:0] expected_word[int];
    bit          received_word[int];
    bit          packet_done;
    int          beats;

    always @(posedge core_clk) begin
        if (core_armed && res_tvalid === 1'b1 && res_tready === 1'b1) begin
            beats++;
            for (int k = 0; k < 16; k++) begin
                logic [3:0]  keep;
                logic [31:0] word;
                int          key;
                keep = res_tkeep[4*k +: 4];
                word = res_tdata[32*k +: 32];
                key  = int'(res_tuser) * 16 + k;
                if ($isunknown(keep) || $isunknown(res_tuser)) begin
                    continue;
                end
                if (keep == 4'hF) begin
                    if (!expected_word.exists(key)) begin
                        fail("unexpected word", $sformatf("word %0d of line %0d was never stored", k, res_tuser));
                    end else if (received_word.exists(key)) begin
                        fail("repeated word", $sformatf("word %0d of line %0d arrived twice", k, res_tuser));
                    end else if (word !== expected_word[key]) begin
                        fail("word value", $sformatf("word %0d of line %0d is %h, expected %h",
                                                     k, res_tuser, word, expected_word[key]));
                    end
                    received_word[key] = 1'b1;
                end else if (keep != 4'h0) begin
                    fail("keep nibble", $sformatf("res_tkeep %h splits word %0d", res_tkeep, k));
                end
            end
            if (res_tlast === 1'b1) begin
                packet_done = 1'b1;
            end
        end
    end

    // ========================================================================
    // Held beats
    // ========================================================================
    // A beat offered while res_tready is low must stay unchanged until its
    // transfer. Words with keep low carry undefined data and are not compared.
    logic         holding;
    logic [511:0] held_data;
    logic [63:0]  held_keep;
    logic [18:0]  held_user;
    logic         held_last;

    always @(posedge core_clk) begin
        if (core_armed && holding) begin
            if (res_tvalid !== 1'b1) begin
                fail("valid fell", "res_tvalid fell before its transfer");
            end else if (res_tkeep !== held_keep || res_tuser !== held_user || res_tlast !== held_last) begin
                fail("beat changed", $sformatf("held beat changed from line %h keep %h last %b to line %h keep %h last %b",
                                               held_user, held_keep, held_last, res_tuser, res_tkeep, res_tlast));
            end else begin
                for (int k = 0; k < 16; k++) begin
                    if (held_keep[4*k] === 1'b1 && res_tdata[32*k +: 32] !== held_data[32*k +: 32]) begin
                        fail("beat changed", $sformatf("word %0d of held line %0d changed from %h to %h",
                                                       k, held_user, held_data[32*k +: 32], res_tdata[32*k +: 32]));
                    end
                end
            end
        end
        holding   <= core_armed && res_tvalid === 1'b1 && res_tready === 1'b0;
        held_data <= res_tdata;
        held_keep <= res_tkeep;
        held_user <= res_tuser;
        held_last <= res_tlast;
    end

    // ========================================================================
    // Operation port
    // ========================================================================
    function automatic logic [95:0] seti(input int register, input logic [31:0] value);
        logic [95:0] word;
        word = '0;
        word[95:92] = OP_SETI;
        word[36:32] = 5'(register);
        word[31:0]  = value;
        return word;
    endfunction

    function automatic logic [95:0] store(input int register, input int line);
        logic [95:0] word;
        word = '0;
        word[95:92] = OP_STORE;
        word[44:40] = 5'(register);
        word[18:0]  = 19'(line);
        return word;
    endfunction

    task automatic send_op(input logic [95:0] word);
        int waits;
        op_valid <= 1'b1;
        op_data  <= word;
        waits = 0;
        do begin
            @(posedge core_clk);
            waits++;
        end while (op_ready !== 1'b1 && waits < OP_WAIT_LIMIT);
        if (op_ready !== 1'b1) begin
            fail("op timeout", $sformatf("operation %h never accepted", word));
        end
        op_valid <= 1'b0;
        op_data  <= '0;
    endtask

    // ========================================================================
    // Register port
    // ========================================================================
    // A single-master bus, so ahb_hready stays high and a transfer starts only
    // while the slave shows ready.
    task automatic ahb_read(input logic [11:0] address, input string name, output logic [31:0] data);
        int waits;
        data = 'x;

        // address phase
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
            @(posedge hclk);
            waits++;
        end
        ahb_hsel   <= 1'b1;
        ahb_haddr  <= address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b0;
        ahb_hsize  <= 3'd2;
        @(posedge hclk);
        ahb_hsel   <= 1'b0;
        ahb_haddr  <= '0;
        ahb_htrans <= 2'b00;

        // data phase
        waits = 0;
        do begin
            @(posedge hclk);
            waits++;
        end while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT);
        if (ahb_hreadyout !== 1'b1) begin
            fail("ahb timeout", $sformatf("read of %s never completes", name));
            return;
        end
        if (ahb_hresp !== 1'b0) begin
            fail("ahb error", $sformatf("read of %s ends with hresp %b", name, ahb_hresp));
        end
        data = ahb_hrdata;
        expect_known($sformatf("ahb_hrdata of %s", name), data, 32);
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================
    // Three registers are set and stored to three lines, then a FLUSH drains
    // them. Every lane holds the same register value, so each line comes back
    // with all 16 words equal to it.
    task automatic burst(input int first_line, input logic [31:0] first_value);
        logic [31:0] data;
        int waits;

        expected_word.delete();
        received_word.delete();
        packet_done = 1'b0;
        beats = 0;

        for (int r = 0; r < 3; r++) begin
            for (int k = 0; k < 16; k++) begin
                expected_word[(first_line + r) * 16 + k] = first_value + 32'(r);
            end
        end

        // The first beat waits STALL_CYCLES behind a low res_tready.
        res_tready <= 1'b0;
        fork
            begin
                wait (res_tvalid === 1'b1);
                repeat (STALL_CYCLES) @(posedge core_clk);
                res_tready <= 1'b1;
            end
        join_none

        // operations
        send_op(seti(1, first_value));
        send_op(seti(2, first_value + 32'd1));
        send_op(store(1, first_line));
        send_op(store(2, first_line + 1));
        send_op(seti(3, first_value + 32'd2));
        send_op(store(3, first_line + 2));
        send_op({OP_FLUSH, 92'd0});

        // flush packet
        waits = 0;
        while (!packet_done && waits < FLUSH_WAIT_LIMIT) begin
            @(posedge core_clk);
            waits++;
        end
        if (!packet_done) begin
            fail("flush timeout", $sformatf("FLUSH packet without res_tlast after %0d beats", beats));
        end
        foreach (expected_word[key]) begin
            if (!received_word.exists(key)) begin
                fail("missing word", $sformatf("word %0d of line %0d never arrived", key % 16, key / 16));
            end
        end

        // identification
        ahb_read(REG_ID, "ID", data);
        if (data !== ID_VALUE) begin
            fail("id value", $sformatf("ID reads %h", data));
        end

        // status until idle
        waits = 0;
        do begin
            ahb_read(REG_STATUS, "STATUS", data);
            waits++;
        end while (data[0] !== 1'b0 && waits < BUSY_READ_LIMIT);
        if (data[0] !== 1'b0) begin
            fail("busy", $sformatf("STATUS.BUSY still set after the FLUSH (STATUS %h)", data));
        end
        if (data[9:8] !== 2'b00) begin
            fail("error flags", $sformatf("STATUS %h shows an error flag", data));
        end
        $display("xprop: lines %0d to %0d drained in %0d beats, STATUS %h at %t",
                 first_line, first_line + 2, beats, data, $realtime);
    endtask

    // ========================================================================
    // End of run
    // ========================================================================
    task automatic finish_run();
        if (failures == 0) begin
            $display("XPROP PASS");
            $finish;
        end
        $display("XPROP FAIL %s (%0d failures)", first_failure, failures);
        $fatal(1, "x-propagation check failed");
    endtask

    // The run ends 100 cycles after the first failure, long enough for other
    // unknown outputs to show.
    initial begin
        wait (failures != 0);
        repeat (100) @(posedge core_clk);
        finish_run();
    end

    initial begin
        #20us;
        fail("watchdog", "run still going");
        finish_run();
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        int waits;
        $timeformat(-9, 3, " ns", 0);

        // Both resets from time 0. Each synchronizer releases on the second
        // edge after its reset rises, and checking starts at the next edge.
        fork
            begin
                repeat (RESET_CYCLES) @(posedge core_clk);
                core_rst_n <= 1'b1;
                repeat (2) @(posedge core_clk);
                core_armed <= 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge hclk);
                hresetn <= 1'b1;
                repeat (2) @(posedge hclk);
                ahb_armed <= 1'b1;
            end
        join
        repeat (4) @(posedge core_clk);

        // traffic after power-up
        burst(3, 32'h3F80_0000);

        // core reset alone with idle lanes
        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;

        // A rise in the fourth cycle shows at the fifth edge.
        waits = 0;
        do begin
            @(posedge core_clk);
            waits++;
        end while (op_ready !== 1'b1 && waits < 5);
        if (op_ready !== 1'b1) begin
            fail("op_ready rise", "op_ready not high within four cycles of the core reset's release");
        end

        // traffic after the core reset
        burst(40, 32'hC020_0000);

        repeat (20) @(posedge core_clk);
        finish_run();
    end

endmodule
