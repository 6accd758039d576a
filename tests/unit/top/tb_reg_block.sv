// ============================================================================
// tb_reg_block.sv : AHB registers, handshake and resets
// ============================================================================

`timescale 1ps / 1ps

module tb_reg_block;

    localparam LANES = 16;

    localparam [11:0] ADDR_ID      = 12'h000;
    localparam [11:0] ADDR_CONTROL = 12'h004;
    localparam [11:0] ADDR_STATUS  = 12'h008;
    localparam [11:0] ADDR_ACTIVE  = 12'h010;
    localparam [11:0] ADDR_RETIRED = 12'h014;
    localparam [11:0] ADDR_ROWS    = 12'h018;
    localparam [11:0] ADDR_DRAINED = 12'h01C;
    localparam [11:0] ADDR_PARTIAL = 12'h020;
    localparam [11:0] ADDR_STALL   = 12'h024;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    reg core_clk   = 1'b0;
    reg hclk       = 1'b0;
    reg core_rst_n = 1'b0;
    reg hresetn    = 1'b0;

    // Half periods, changed between tests. hclk stops low while hclk_run is
    // low, and starts again on the same grid of half periods.
    int core_half = 455;
    int hclk_half = 1250;
    bit hclk_run  = 1'b1;

    // core_shift, when set, delays the next core_clk edge by that many ps
    // once, which moves core_clk's phase against hclk.
    int core_shift = 0;

    initial begin
        forever begin
            #(core_half);
            if (core_shift != 0) begin
                #(core_shift);
                core_shift = 0;
            end
            core_clk = ~core_clk;
        end
    end

    initial begin
        #333;
        forever begin
            #(hclk_half);
            if (hclk_run)
                hclk = ~hclk;
            else
                hclk = 1'b0;
        end
    end

    wire core_rst_sync_n;
    wire hrst_sync_n;
    wire hrst_release_n;
    wire hs_rst_n;
    wire core_hrst_sync_n;

    reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (core_rst_sync_n)
    );

    reset_sync u_hrst_sync (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .scan_mode (1'b0),
        .rst_out_n (hrst_sync_n)
    );

    reset_release u_hrst_release (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .scan_mode (1'b0),
        .rst_out_n (hrst_release_n)
    );

    reset_sync u_hs_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (hresetn),
        .scan_mode (1'b0),
        .rst_out_n (hs_rst_n)
    );

    reset_sync u_core_hrst_sync (
        .clk       (hclk),
        .rst_in_n  (core_rst_n),
        .scan_mode (1'b0),
        .rst_out_n (core_hrst_sync_n)
    );

    // ========================================================================
    // DUT
    // ========================================================================
    reg         hsel   = 1'b0;
    reg  [11:0] haddr  = 12'd0;
    reg  [1:0]  htrans = 2'd0;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize  = 3'd2;
    reg  [31:0] hwdata = 32'd0;
    wire        hreadyout_block;
    wire        hresp_block;
    wire [31:0] hrdata;

    // port gates of the top
    wire        hreadyout = hreadyout_block | ~hresetn;
    wire        hresp     = hresp_block & hresetn;

    reg             busy        = 1'b0;
    reg             fill_err    = 1'b0;
    reg             op_err      = 1'b0;
    reg             count_err   = 1'b0;
    reg             evt_partial = 1'b0;
    reg             evt_drained = 1'b0;
    reg [LANES-1:0] retire      = '0;
    reg [LANES-1:0] row         = '0;
    reg             op_stall    = 1'b0;
    reg             fill_stall  = 1'b0;

    reg_block #(
        .LANES (LANES)
    ) dut (
        .hclk          (hclk),
        .hrst_n        (hrst_sync_n),
        .slave_rst_n   (hrst_release_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .hs_rst_n      (hs_rst_n),
        .core_hrst_n   (core_hrst_sync_n),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hreadyout (hreadyout_block),
        .ahb_hresp     (hresp_block),
        .ahb_hrdata    (hrdata),
        .busy          (busy),
        .fill_err      (fill_err),
        .op_err        (op_err),
        .count_err     (count_err),
        .evt_partial   (evt_partial),
        .evt_drained   (evt_drained),
        .retire        (retire),
        .row           (row),
        .op_stall      (op_stall),
        .fill_stall    (fill_stall)
    );

    int failures = 0;

    task automatic fail(input string text);
        $error("%s", text);
        failures++;
    endtask

    // ========================================================================
    // AHB-Lite protocol check
    // ========================================================================
    reg last_hresp     = 1'b0;
    reg last_hreadyout = 1'b1;

    always @(posedge hclk) begin
        if (hrst_sync_n) begin
            if (hresp && hreadyout && !(last_hresp && !last_hreadyout))
                fail("ERROR response without its first cycle");
            if (last_hresp && !last_hreadyout && !hresp)
                fail("ERROR response cut after one cycle");
        end
        last_hresp     <= hresp;
        last_hreadyout <= hreadyout;
    end

    // Four-phase handshake: a request rises only after the acknowledge of
    // the previous one has been seen low.
    always @(posedge hclk) begin
        if (hrst_sync_n && dut.req && !$past(dut.req) && $past(dut.ack_seen))
            fail("request raised while the previous acknowledge was high");
    end

    // ========================================================================
    // AHB master
    // ========================================================================
    // Transfers of one sequence are pipelined: the next address phase is in
    // the last cycle of the previous data phase.
    localparam MAX_SEQ = 8;

    int        seq_length = 0;
    reg        seq_write [MAX_SEQ];
    reg [11:0] seq_addr  [MAX_SEQ];
    reg [2:0]  seq_size  [MAX_SEQ];
    reg [31:0] seq_wdata [MAX_SEQ];
    reg [31:0] seq_rdata [MAX_SEQ];
    reg        seq_resp  [MAX_SEQ];
    int        seq_waits [MAX_SEQ];

    task automatic seq_add(input write, input [11:0] addr, input [2:0] size, input [31:0] wdata);
        seq_write[seq_length] = write;
        seq_addr[seq_length]  = addr;
        seq_size[seq_length]  = size;
        seq_wdata[seq_length] = wdata;
        seq_length++;
    endtask

    task automatic address_phase(input int i);
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = seq_addr[i];
        hwrite = seq_write[i];
        hsize  = seq_size[i];
    endtask

    task automatic idle_phase();
        hsel   = 1'b0;
        htrans = 2'b00;
    endtask

    task automatic seq_run();
        @(negedge hclk);
        while (!hreadyout)
            @(negedge hclk);
        address_phase(0);
        for (int i = 0; i < seq_length; i++) begin
            @(negedge hclk);
            hwdata = seq_wdata[i];
            if (i + 1 < seq_length)
                address_phase(i + 1);
            else
                idle_phase();
            seq_waits[i] = 0;
            while (!hreadyout) begin
                @(negedge hclk);
                seq_waits[i]++;
            end
            seq_rdata[i] = hrdata;
            seq_resp[i]  = hresp;
        end
        @(negedge hclk);
        idle_phase();
        seq_length = 0;
    endtask

    task automatic ahb_read(input [11:0] addr, output [31:0] data, output resp);
        seq_add(1'b0, addr, 3'd2, 32'd0);
        seq_run();
        data = seq_rdata[0];
        resp = seq_resp[0];
    endtask

    task automatic ahb_write(input [11:0] addr, input [31:0] data, output resp);
        seq_add(1'b1, addr, 3'd2, data);
        seq_run();
        resp = seq_resp[0];
    endtask

    task automatic expect_read(input [11:0] addr, input [31:0] value, input string what);
        reg [31:0] data;
        reg        resp;
        ahb_read(addr, data, resp);
        if (resp !== 1'b0)
            fail($sformatf("%s: read of %h gave ERROR", what, addr));
        else if (data !== value)
            fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, value));
    endtask

    task automatic expect_write(input [11:0] addr, input [31:0] value, input expected_resp, input string what);
        reg resp;
        ahb_write(addr, value, resp);
        if (resp !== expected_resp)
            fail($sformatf("%s: write of %h gave response %b, expected %b", what, addr, resp, expected_resp));
    endtask

    // ========================================================================
    // Late flop on the hclk-side core reset
    // ========================================================================
    // One flop that takes the hclk-side core reset, and the value it takes
    // with the reset still high. late_flop_taken gives the flop that value
    // just after an edge, as a path to it alone slower than the others would
    // when the reset falls just before the edge.
`ifndef CORE_RESET_LATE_FLOP
`define CORE_RESET_LATE_FLOP dut.u_up_hsync.stage1
`define CORE_RESET_LATE_VALUE 1'b1
`endif

    event late_flop_taken;

    initial begin
        forever begin
            @(late_flop_taken);
            force `CORE_RESET_LATE_FLOP = `CORE_RESET_LATE_VALUE;
            release `CORE_RESET_LATE_FLOP;
        end
    end

    localparam int HCLK_PS    = 2500;
    localparam int SETUP_PS   = 50;
    localparam int WAIT_LIMIT = 7;

    // An access of CONTROL, which holds 0, with its address phase at hclk edge
    // A and a core reset that falls 30 ps before edge A + fall_edge and rises
    // 25 ns later, the late flop taking the old value at the first edge. The
    // access must end with ERROR exactly when the fall comes before the edge
    // two cycles before its decision, where a fall within SETUP_PS of an edge
    // may count at the next edge.
    task automatic late_flop_access(input logic write, input int fall_edge);
        realtime   address_edge;
        realtime   fall_time;
        realtime   decision_edge;
        int        waits;
        reg        error;
        reg [31:0] read_data;
        reg        error_allowed;
        reg        okay_allowed;
        string     edge_name;

        expect_write(ADDR_CONTROL, 32'h0, 1'b0, "CONTROL 0 before a core reset");
        @(negedge hclk);
        address_edge = $realtime + HCLK_PS / 2 + 2 * HCLK_PS;
        fall_time    = address_edge + fall_edge * HCLK_PS - 30;
        edge_name    = $sformatf("A%s%0d", fall_edge < 0 ? "-" : "+", fall_edge < 0 ? -fall_edge : fall_edge);
        fork
            begin
                repeat (2) @(negedge hclk);
                hsel   = 1'b1;
                htrans = 2'b10;
                haddr  = ADDR_CONTROL;
                hwrite = write;
                hsize  = 3'd2;
                @(negedge hclk);
                hwdata = 32'h0;
                idle_phase();
                waits = 0;
                while (!hreadyout && waits < 400) begin
                    @(negedge hclk);
                    waits++;
                end
                error     = hresp;
                read_data = hrdata;
            end
            begin
                #(fall_time - $realtime);
                core_rst_n = 1'b0;
                @(posedge hclk);
                #1;
                -> late_flop_taken;
                #(fall_time + 25000 - $realtime);
                core_rst_n = 1'b1;
            end
        join

        // The response shows after edge A + waits, an ERROR one cycle earlier
        decision_edge = address_edge + (waits - (error ? 1 : 0)) * HCLK_PS;
        error_allowed = fall_time < decision_edge - 2 * HCLK_PS;
        okay_allowed  = !(fall_time + SETUP_PS < decision_edge - 2 * HCLK_PS);
        $display("core reset 30 ps before hclk edge %s, late flop, %s: %s after %0d wait states", edge_name,
                 write ? "write" : "read", error ? "ERROR" : "OKAY", waits);
        if (waits >= 400)
            fail($sformatf("core reset before edge %s: ahb_hreadyout still low 400 hclk cycles into the data phase",
                           edge_name));
        else if (waits > WAIT_LIMIT)
            fail($sformatf("core reset before edge %s: %0d wait states", edge_name, waits));
        if (error ? !error_allowed : !okay_allowed)
            fail($sformatf("core reset before edge %s: %s decided at edge A+%0d", edge_name,
                           error ? "ERROR" : "OKAY", waits - (error ? 1 : 0)));
        if (!error && !write && read_data !== 32'h0)
            fail($sformatf("core reset before edge %s: read OKAY with %h", edge_name, read_data));

        // ready four hclk edges after the release, and the next access served
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        if (!hreadyout)
            fail($sformatf("core reset before edge %s: ahb_hreadyout low 4 hclk edges after the release", edge_name));
        expect_read(ADDR_CONTROL, 32'h1, "CONTROL after a core reset with a late flop");
    endtask

    // ========================================================================
    // Short core reset against a write of CONTROL
    // ========================================================================
    // CONTROL holds 1. A write of 0 has its address phase at hclk edge A, and
    // core_rst_n falls at A + fall_ps and stays low for four core_clk cycles.
    // Once both sides are out of reset, CONTROL is read. A write that ended
    // with ERROR must have left CONTROL at 1, and one that ended with OKAY
    // must have set it to 0. Where check_windows is set, the response must
    // also follow the windows of the interface specification: ERROR when
    // core_rst_n is low at any time between the edge before A and the edge
    // two cycles before the edge that decides the response, OKAY when it is
    // high from edge A on up to that edge, and either when it rises between
    // the edge before A and A, or a change falls within SETUP_PS of an edge.
    int short_errors;
    int short_okays;
    int short_late;

    // k of the interface specification's wait-state bound, ceil(3 Tcore /
    // Thclk), at the current half periods
    function automatic int wait_k();
        return (6 * core_half + 2 * hclk_half - 1) / (2 * hclk_half);
    endfunction

    task automatic short_reset_write(input int fall_ps, input bit check_windows, input string clocks);
        realtime   address_edge;
        realtime   fall_time;
        realtime   rise_time;
        realtime   decision_edge;
        int        hclk_ps;
        int        lead;
        int        waits;
        int        wait_bound;
        reg        error;
        reg        resp;
        reg [31:0] control;
        reg        error_allowed;
        reg        okay_allowed;
        reg        late;

        hclk_ps = 2 * hclk_half;
        expect_write(ADDR_CONTROL, 32'h1, 1'b0, "CONTROL 1 before a short core reset");
        lead = 2;
        while (lead * hclk_ps + hclk_half + fall_ps < 100)
            lead++;
        @(negedge hclk);
        address_edge = $realtime + lead * hclk_ps + hclk_half;
        fall_time    = address_edge + fall_ps;
        rise_time    = fall_time + 8 * core_half;
        fork
            begin
                repeat (lead) @(negedge hclk);
                hsel   = 1'b1;
                htrans = 2'b10;
                haddr  = ADDR_CONTROL;
                hwrite = 1'b1;
                hsize  = 3'd2;
                @(negedge hclk);
                hwdata = 32'h0;
                idle_phase();
                waits = 0;
                while (!hreadyout && waits < 400) begin
                    @(negedge hclk);
                    waits++;
                end
                error = hresp;
            end
            begin
                #(fall_time - $realtime);
                core_rst_n = 1'b0;
                #(rise_time - $realtime);
                core_rst_n = 1'b1;
            end
        join

        // both sides out of reset before the read
        repeat (4) @(posedge hclk);
        repeat (4) @(posedge core_clk);
        ahb_read(ADDR_CONTROL, control, resp);

        // A reset that falls after the edge two cycles before the decision
        // reaches the slave too late for the response, and may clear a write
        // that ends with OKAY.
        decision_edge = address_edge + (waits - (error ? 1 : 0)) * hclk_ps;
        late = fall_time + SETUP_PS > decision_edge - 2 * hclk_ps;
        if (error)
            short_errors++;
        else if (control === 32'h1 && late)
            short_late++;
        else
            short_okays++;
        // at most 3 + 2k wait states, k = ceil(3 Tcore / Thclk), since the
        // previous acknowledge may not have fallen yet, and one more for the
        // first cycle of an ERROR response
        wait_bound = 3 + 2 * wait_k() + (error ? 1 : 0);
        if (waits >= 400) begin
            fail($sformatf("%s, core reset at A %0d ps: ahb_hreadyout still low 400 hclk cycles into the data phase",
                           clocks, fall_ps));
        end else if (waits > wait_bound) begin
            fail($sformatf("%s, core reset at A %0d ps: %0d wait states, bound %0d", clocks, fall_ps, waits, wait_bound));
        end else if (resp !== 1'b0) begin
            fail($sformatf("%s, core reset at A %0d ps: read of CONTROL after the reset refused", clocks, fall_ps));
        end else if (error ? control !== 32'h1 : !(control === 32'h0 || (control === 32'h1 && late))) begin
            fail($sformatf("%s, core reset at A %0d ps: write of 0 ended with %s after %0d wait states, CONTROL reads %h",
                           clocks, fall_ps, error ? "ERROR" : "OKAY", waits, control));
        end
        if (check_windows) begin
            error_allowed = fall_time < decision_edge - 2 * hclk_ps && rise_time + SETUP_PS > address_edge - hclk_ps;
            okay_allowed  = !(fall_time + SETUP_PS < decision_edge - 2 * hclk_ps && rise_time > address_edge + SETUP_PS);
            if (error ? !error_allowed : !okay_allowed)
                fail($sformatf("%s, core reset at A %0d ps: %s decided at edge A+%0d, outside the windows",
                               clocks, fall_ps, error ? "ERROR" : "OKAY", waits - (error ? 1 : 0)));
        end
    endtask

    // ========================================================================
    // Wait-state bound
    // ========================================================================
    // Reads of ID at the given half periods, each at a random core_clk phase.
    // A single read is offered 20 to 27 hclk cycles after the previous
    // transfer ended, so that its acknowledge has fallen: at most 3 + k wait
    // states. Then groups of three reads back to back, the address phase of
    // each in the last cycle of the previous one: the first at most 3 + k,
    // the others at most 3 + 2k. k = ceil(3 Tcore / Thclk).
    task automatic wait_bound_reads(input int new_core_half, input int new_hclk_half, input int reads);
        string clocks;
        int    k;
        int    most_single;
        int    most_following;
        int    bound;

        set_clocks(new_core_half, new_hclk_half);
        clocks = $sformatf("core_clk %0d ps, hclk %0d ps", 2 * core_half, 2 * hclk_half);
        k = wait_k();
        most_single    = 0;
        most_following = 0;
        for (int i = 0; i < reads; i++) begin
            core_shift = 1 + $urandom_range(2 * core_half - 1);
            repeat (20 + $urandom_range(7)) @(negedge hclk);
            seq_add(1'b0, ADDR_ID, 3'd2, 32'h0);
            seq_run();
            if (seq_resp[0] !== 1'b0 || seq_rdata[0] !== 32'h5650_5501)
                fail($sformatf("%s: single read of ID gave %b, %h", clocks, seq_resp[0], seq_rdata[0]));
            if (seq_waits[0] > 3 + k)
                fail($sformatf("%s: single read of ID with %0d wait states, bound 3 + k = %0d",
                               clocks, seq_waits[0], 3 + k));
            if (seq_waits[0] > most_single)
                most_single = seq_waits[0];
        end
        for (int i = 0; i < reads; i++) begin
            core_shift = 1 + $urandom_range(2 * core_half - 1);
            repeat (20 + $urandom_range(7)) @(negedge hclk);
            for (int j = 0; j < 3; j++)
                seq_add(1'b0, ADDR_ID, 3'd2, 32'h0);
            seq_run();
            for (int j = 0; j < 3; j++) begin
                bound = j == 0 ? 3 + k : 3 + 2 * k;
                if (seq_resp[j] !== 1'b0 || seq_rdata[j] !== 32'h5650_5501)
                    fail($sformatf("%s: read %0d of three of ID gave %b, %h", clocks, j + 1, seq_resp[j], seq_rdata[j]));
                if (seq_waits[j] > bound)
                    fail($sformatf("%s: read %0d of three of ID with %0d wait states, bound %0d",
                                   clocks, j + 1, seq_waits[j], bound));
                if (j == 0 && seq_waits[j] > most_single)
                    most_single = seq_waits[j];
                if (j > 0 && seq_waits[j] > most_following)
                    most_following = seq_waits[j];
            end
        end
        $display("wait states, %s, k %0d: %0d reads with the acknowledge fallen, most %0d (bound %0d); %0d back to back, most %0d (bound %0d)",
                 clocks, k, 2 * reads, most_single, 3 + k, 2 * reads, most_following, 3 + 2 * k);
    endtask

    task automatic set_clocks(input int new_core_half, input int new_hclk_half);
        @(negedge hclk);
        core_half = new_core_half;
        hclk_half = new_hclk_half;
        repeat (4) @(posedge hclk);
    endtask

    // The fall swept in steps of step_ps from span_ps before edge A to span_ps
    // after it, at the given half periods.
    task automatic short_reset_sweep(input int new_core_half, input int new_hclk_half, input int step_ps,
                                     input int span_ps, input bit check_windows);
        string clocks;
        int    cases;

        set_clocks(new_core_half, new_hclk_half);
        clocks = $sformatf("core_clk %0d ps, hclk %0d ps", 2 * core_half, 2 * hclk_half);
        short_errors = 0;
        short_okays  = 0;
        short_late   = 0;
        cases = 0;
        for (int fall_ps = -span_ps; fall_ps < span_ps; fall_ps += step_ps) begin
            short_reset_write(fall_ps, check_windows, clocks);
            cases++;
        end
        $display("short core reset, %s: %0d writes, %0d ERROR, %0d OKAY, %0d OKAY cleared by a later reset",
                 clocks, cases, short_errors, short_okays, short_late);
        if (short_errors == 0 || short_okays == 0)
            fail($sformatf("short core reset sweep at %s did not reach both responses", clocks));
    endtask

    // hclk stops low and hresetn falls. With hclk still stopped, core_rst_n is
    // low for width core_clk cycles, then hresetn rises. hclk then starts, and
    // a write of 0 to CONTROL has its address phase at the given edge after
    // the start. The response must agree with CONTROL read afterwards.
    int stopped_errors;
    int stopped_okays;

    task automatic stopped_hclk_write(input int width, input int taken_edge);
        reg        error;
        reg        resp;
        reg [31:0] control;
        int        waits;

        expect_write(ADDR_CONTROL, 32'h1, 1'b0, "CONTROL 1 before a stopped hclk");
        repeat (2) @(posedge hclk);
        @(negedge hclk);
        hclk_run = 1'b0;
        #(3 * hclk_half);
        hresetn = 1'b0;
        #3000;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (width) @(negedge core_clk);
        core_rst_n = 1'b1;
        #5000;
        hresetn = 1'b1;
        #2000;
        if (taken_edge == 1) begin
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = ADDR_CONTROL;
            hwrite = 1'b1;
            hsize  = 3'd2;
        end
        hclk_run = 1'b1;
        if (taken_edge > 1) begin
            repeat (taken_edge - 1) @(posedge hclk);
            @(negedge hclk);
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = ADDR_CONTROL;
            hwrite = 1'b1;
            hsize  = 3'd2;
        end
        @(negedge hclk);
        hwdata = 32'h0;
        idle_phase();
        waits = 0;
        while (!hreadyout && waits < 400) begin
            @(negedge hclk);
            waits++;
        end
        error = hresp;
        repeat (4) @(posedge hclk);
        ahb_read(ADDR_CONTROL, control, resp);

        if (error)
            stopped_errors++;
        else
            stopped_okays++;
        $display("core reset of %0d cycles with hclk stopped, write at edge %0d: %s after %0d wait states, CONTROL %h",
                 width, taken_edge, error ? "ERROR" : "OKAY", waits, control);
        if (waits >= 400)
            fail($sformatf("stopped hclk, core reset of %0d cycles, write at edge %0d: ahb_hreadyout still low",
                           width, taken_edge));
        else if (resp !== 1'b0)
            fail($sformatf("stopped hclk, core reset of %0d cycles, write at edge %0d: read of CONTROL refused",
                           width, taken_edge));
        else if (control !== (error ? 32'h1 : 32'h0))
            fail($sformatf("stopped hclk, core reset of %0d cycles, write at edge %0d: %s, CONTROL reads %h",
                           width, taken_edge, error ? "ERROR" : "OKAY", control));
    endtask

    // ========================================================================
    // Core-side events
    // ========================================================================
    task automatic pulse_events(input int cycles, input [LANES-1:0] retire_mask, input [LANES-1:0] row_mask);
        @(negedge core_clk);
        for (int i = 0; i < cycles; i++) begin
            busy        = 1'b1;
            retire      = retire_mask;
            row         = row_mask;
            evt_drained = i[0];
            evt_partial = (i % 3) == 0;
            op_stall    = (i % 4) == 0;
            fill_stall  = (i % 4) == 1;
            @(negedge core_clk);
        end
        busy        = 1'b0;
        retire      = '0;
        row         = '0;
        evt_drained = 1'b0;
        evt_partial = 1'b0;
        op_stall    = 1'b0;
        fill_stall  = 1'b0;
        repeat (4) @(negedge core_clk);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    reg [31:0] data;
    reg        resp;
    int        served;
    int        refused;

    initial begin
        repeat (6) @(posedge hclk);
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        repeat (4) @(posedge hclk);

        // Reset values
        expect_read(ADDR_ID, 32'h5650_5501, "ID");
        expect_read(ADDR_CONTROL, 32'h0000_0001, "CONTROL reset");
        expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS reset");
        expect_read(ADDR_ACTIVE, 32'd0, "ACTIVE_CYCLES reset");
        expect_read(12'h00C, 32'd0, "unmapped word");
        expect_read(12'hFFC, 32'd0, "last word of the window");

        // Sizes other than a word
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                seq_add(1'b1, ADDR_CONTROL, size[2:0], 32'h0);
                seq_run();
                if (seq_resp[0] !== 1'b1)
                    fail($sformatf("write of size %0d not refused", size));
            end
        end
        seq_add(1'b0, ADDR_ID + 12'd2, 3'd2, 32'h0);
        seq_run();
        if (seq_resp[0] !== 1'b1)
            fail("unaligned word read not refused");
        expect_read(ADDR_CONTROL, 32'h0000_0001, "CONTROL after refused writes");

        // CONTROL and unmapped writes
        expect_write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0, "CONTROL clear COUNT_EN");
        expect_read(ADDR_CONTROL, 32'h0000_0000, "CONTROL COUNT_EN off");
        expect_write(ADDR_CONTROL, 32'h0000_0001, 1'b0, "CONTROL set COUNT_EN");
        expect_write(12'h00C, 32'hFFFF_FFFF, 1'b0, "unmapped write");
        expect_write(ADDR_ID, 32'h0, 1'b0, "ID write");
        expect_read(ADDR_ID, 32'h5650_5501, "ID after write");

        // Pipelined transfers: write, read back, refused size, read
        seq_add(1'b1, ADDR_CONTROL, 3'd2, 32'h0);
        seq_add(1'b0, ADDR_CONTROL, 3'd2, 32'h0);
        seq_add(1'b0, ADDR_CONTROL, 3'd1, 32'h0);
        seq_add(1'b1, ADDR_CONTROL, 3'd2, 32'h1);
        seq_add(1'b0, ADDR_CONTROL, 3'd2, 32'h0);
        seq_run();
        if (seq_resp[0] !== 1'b0 || seq_resp[1] !== 1'b0 || seq_rdata[1] !== 32'h0)
            fail($sformatf("pipelined write then read: %b %b %h", seq_resp[0], seq_resp[1], seq_rdata[1]));
        if (seq_resp[2] !== 1'b1)
            fail("pipelined halfword read not refused");
        if (seq_resp[3] !== 1'b0 || seq_resp[4] !== 1'b0 || seq_rdata[4] !== 32'h1)
            fail($sformatf("pipelined write after ERROR: %b %b %h", seq_resp[3], seq_resp[4], seq_rdata[4]));

        // Counters and BUSY
        pulse_events(12, 16'hFFFF, 16'h0101);
        expect_read(ADDR_ACTIVE,  32'd12,  "ACTIVE_CYCLES");
        expect_read(ADDR_RETIRED, 32'd192, "ENTRIES_RETIRED");
        expect_read(ADDR_ROWS,    32'd24,  "ROWS");
        expect_read(ADDR_DRAINED, 32'd6,   "LINES_DRAINED");
        expect_read(ADDR_PARTIAL, 32'd4,   "PARTIAL_EVICTIONS");
        expect_read(ADDR_STALL,   32'd6,   "STALL_CYCLES");
        expect_read(ADDR_STATUS,  32'h0,   "STATUS idle");

        // COUNT_EN low holds the counters
        expect_write(ADDR_CONTROL, 32'h0, 1'b0, "COUNT_EN off");
        pulse_events(5, 16'h00FF, 16'h0001);
        expect_read(ADDR_RETIRED, 32'd192, "ENTRIES_RETIRED held");
        expect_read(ADDR_ACTIVE,  32'd12,  "ACTIVE_CYCLES held");
        @(negedge core_clk);
        busy = 1'b1;
        expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS BUSY");
        busy = 1'b0;
        expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS not BUSY");

        // COUNT_CLEAR clears every counter, and reads 0
        expect_write(ADDR_CONTROL, 32'h3, 1'b0, "COUNT_CLEAR");
        expect_read(ADDR_CONTROL, 32'h1, "CONTROL after COUNT_CLEAR");
        expect_read(ADDR_ACTIVE,  32'd0, "ACTIVE_CYCLES cleared");
        expect_read(ADDR_RETIRED, 32'd0, "ENTRIES_RETIRED cleared");
        expect_read(ADDR_ROWS,    32'd0, "ROWS cleared");
        expect_read(ADDR_DRAINED, 32'd0, "LINES_DRAINED cleared");
        expect_read(ADDR_PARTIAL, 32'd0, "PARTIAL_EVICTIONS cleared");
        expect_read(ADDR_STALL,   32'd0, "STALL_CYCLES cleared");

        // Counts past the carry from the low 16 bits
        pulse_events(4100, 16'hFFFF, 16'h0001);
        expect_read(ADDR_ACTIVE,  32'd4100,  "ACTIVE_CYCLES past 2^16 entries");
        expect_read(ADDR_RETIRED, 32'd65600, "ENTRIES_RETIRED past 2^16");
        expect_read(ADDR_ROWS,    32'd4100,  "ROWS past 2^16 entries");
        expect_read(ADDR_DRAINED, 32'd2050,  "LINES_DRAINED past 2^16 entries");
        expect_read(ADDR_PARTIAL, 32'd1367,  "PARTIAL_EVICTIONS past 2^16 entries");
        expect_read(ADDR_STALL,   32'd2050,  "STALL_CYCLES past 2^16 entries");

        // Error flags, write one to clear
        @(negedge core_clk);
        fill_err = 1'b1;
        @(negedge core_clk);
        fill_err = 1'b0;
        expect_read(ADDR_STATUS, 32'h0000_0100, "FILL_ERR set");
        @(negedge core_clk);
        op_err = 1'b1;
        @(negedge core_clk);
        op_err = 1'b0;
        expect_read(ADDR_STATUS, 32'h0000_0300, "OP_ERR set");
        expect_write(ADDR_STATUS, 32'h0000_0100, 1'b0, "clear FILL_ERR");
        expect_read(ADDR_STATUS, 32'h0000_0200, "FILL_ERR cleared");
        expect_write(ADDR_STATUS, 32'h0000_0401, 1'b0, "write reserved and BUSY bits");
        expect_read(ADDR_STATUS, 32'h0000_0200, "reserved bit reads 0");

        // A new error in the cycle of its clear keeps the flag. The error is
        // timed from the request synchronizer so that it reaches the flag in
        // the cycle of the write.
        fork
            expect_write(ADDR_STATUS, 32'h0000_0200, 1'b0, "clear OP_ERR against a new error");
            begin
                @(negedge core_clk);
                while (!(dut.u_req_sync.stage1 && !dut.req_seen))
                    @(negedge core_clk);
                op_err = 1'b1;
                @(negedge core_clk);
                op_err = 1'b0;
            end
        join
        expect_read(ADDR_STATUS, 32'h0000_0200, "OP_ERR kept");
        expect_write(ADDR_STATUS, 32'h0000_0200, 1'b0, "clear OP_ERR");
        fork
            expect_write(ADDR_STATUS, 32'h0000_0100, 1'b0, "clear FILL_ERR against a new error");
            begin
                @(negedge core_clk);
                while (!(dut.u_req_sync.stage1 && !dut.req_seen))
                    @(negedge core_clk);
                fill_err = 1'b1;
                @(negedge core_clk);
                fill_err = 1'b0;
            end
        join
        expect_read(ADDR_STATUS, 32'h0000_0100, "FILL_ERR kept");
        expect_write(ADDR_STATUS, 32'h0000_0300, 1'b0, "clear both");
        expect_read(ADDR_STATUS, 32'h0000_0000, "flags clear");
        @(negedge core_clk);
        count_err = 1'b1;
        @(negedge core_clk);
        count_err = 1'b0;
        expect_read(ADDR_STATUS, 32'h0000_0800, "COUNT_ERR set");
        expect_write(ADDR_STATUS, 32'h0000_0300, 1'b0, "clear the other flags");
        expect_read(ADDR_STATUS, 32'h0000_0800, "COUNT_ERR kept");
        expect_write(ADDR_STATUS, 32'h0000_0800, 1'b0, "clear COUNT_ERR");
        expect_read(ADDR_STATUS, 32'h0000_0000, "COUNT_ERR cleared");

        // Core reset held: every access ends with ERROR
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (3) @(posedge hclk);
        ahb_read(ADDR_ID, data, resp);
        if (resp !== 1'b1)
            fail("read during core reset not refused");
        ahb_write(ADDR_CONTROL, 32'h0, resp);
        if (resp !== 1'b1)
            fail("write during core reset not refused");
        repeat (2) @(posedge hclk);

        // After the core reset: an access at the first hclk edge may end with
        // either response, and from the second edge on accesses are served
        for (int taken_edge = 1; taken_edge <= 3; taken_edge++) begin
            core_rst_n = 1'b0;
            repeat (4) @(posedge hclk);
            @(posedge hclk);
            #100;
            core_rst_n = 1'b1;
            repeat (taken_edge - 1) @(posedge hclk);
            ahb_read(ADDR_CONTROL, data, resp);
            if (taken_edge > 1 && resp !== 1'b0)
                fail($sformatf("access at hclk edge %0d after core reset refused", taken_edge));
            if (resp === 1'b0 && data !== 32'h1)
                fail($sformatf("access at hclk edge %0d after core reset: data %h", taken_edge, data));
        end
        expect_read(ADDR_STATUS, 32'h0, "STATUS after core reset");

        // Core reset during an access: ERROR, or served before the reset
        for (int delay = 0; delay < 24; delay++) begin
            expect_write(ADDR_CONTROL, 32'h0, 1'b0, "COUNT_EN off before core reset");
            fork
                begin
                    ahb_write(ADDR_CONTROL, 32'h2, resp);
                end
                begin
                    @(posedge hclk);
                    #(delay * 400);
                    core_rst_n = 1'b0;
                    repeat (6) @(posedge core_clk);
                end
            join
            core_rst_n = 1'b1;
            repeat (4) @(posedge hclk);
            expect_read(ADDR_CONTROL, 32'h1, "CONTROL after core reset in an access");
            if (delay < 4 && resp !== 1'b1)
                fail($sformatf("access waiting at core reset (delay %0d) not refused", delay));
        end

        // Core reset falling just before each edge of an access, one flop late
        for (int fall_edge = -1; fall_edge <= 9; fall_edge++) begin
            late_flop_access(1'b0, fall_edge);
            late_flop_access(1'b1, fall_edge);
        end

        // Fabric reset during an access: done once or not at all
        served  = 0;
        refused = 0;
        for (int delay = 0; delay < 40; delay++) begin
            expect_write(ADDR_CONTROL, 32'h1, 1'b0, "COUNT_EN on before fabric reset");
            // The slave is ready again one edge into the reset, which ends
            // the master's transfer.
            fork
                begin
                    ahb_write(ADDR_CONTROL, 32'h0, resp);
                end
                begin
                    @(posedge hclk);
                    #(delay * 300);
                    hresetn = 1'b0;
                end
            join
            repeat (4) @(posedge hclk);
            if (hreadyout !== 1'b1 || hresp !== 1'b0)
                fail("slave not ready and OKAY in fabric reset");
            @(posedge hclk);
            #100;
            hresetn = 1'b1;
            ahb_read(ADDR_CONTROL, data, resp);
            if (resp !== 1'b0)
                fail($sformatf("first access after fabric reset (delay %0d) refused", delay));
            else if (data === 32'h0)
                served++;
            else if (data === 32'h1)
                refused++;
            else
                fail($sformatf("CONTROL %h after a fabric reset in a write", data));
            expect_read(ADDR_ID, 32'h5650_5501, "ID after fabric reset");
        end
        $display("fabric reset in a write: %0d written, %0d not started", served, refused);
        if (served == 0 || refused == 0)
            fail("fabric reset sweep did not reach both outcomes");

        // Wait-state bound at core_clk 400, 500 and 333 MHz against hclk at
        // 400 MHz, and at the rated clocks
        wait_bound_reads(1250, 1250, 60);
        wait_bound_reads(1000, 1250, 60);
        wait_bound_reads(1500, 1250, 60);
        wait_bound_reads(455, 1250, 60);

        // Short core resets against a write, the fall swept over the two
        // hclk periods before the address phase and the two after it at the
        // rated clocks, at hclk 100 MHz and at 25 MHz, and with core_clk at
        // 1.5 times hclk, the least ratio for the windows; then with core_clk
        // slower than hclk, over a span that reaches both responses.
        short_reset_sweep(455, 1250, 100, 5000, 1'b1);
        short_reset_sweep(455, 5000, 100, 20000, 1'b1);
        short_reset_sweep(455, 20000, 500, 80000, 1'b1);
        short_reset_sweep(833, 1250, 100, 15000, 1'b1);
        short_reset_sweep(2000, 1250, 100, 30000, 1'b0);
        short_reset_sweep(5000, 1250, 200, 70000, 1'b0);

        // Core resets with hclk stopped in a fabric reset
        set_clocks(455, 1250);
        stopped_errors = 0;
        stopped_okays  = 0;
        for (int width = 4; width <= 11; width++)
            for (int taken_edge = 1; taken_edge <= 5; taken_edge++)
                stopped_hclk_write(width, taken_edge);
        $display("core reset with hclk stopped: %0d ERROR, %0d OKAY", stopped_errors, stopped_okays);

        if (failures == 0)
            $display("TB_REG_BLOCK PASS");
        else
            $fatal(1, "TB_REG_BLOCK FAIL: %0d failures", failures);
        $finish;
    end

    // Watchdog
    initial begin
        repeat (40) #50000000;
        $fatal(1, "TB_REG_BLOCK FAIL: watchdog");
    end

endmodule
