// ============================================================================
// tb_stack_vpu.sv : self-checking top-level testbench of Stack-VPU
// ============================================================================

`timescale 1ns / 1ps

module tb_stack_vpu;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int LANES = 16;

`ifdef REVISION_B
    localparam bit REVISION_B = 1'b1;
`else
    localparam bit REVISION_B = 1'b0;
`endif

    localparam logic [3:0] OP_LOAD_X = 4'd1;
    localparam logic [3:0] OP_LOAD_CNT = 4'd2;
    localparam logic [3:0] OP_LOAD_PAIR = 4'd3;
    localparam logic [3:0] OP_COMPUTE = 4'd4;
    localparam logic [3:0] OP_FLUSH = 4'd5;
    localparam logic [3:0] OP_SETI = 4'd8;
    localparam logic [3:0] OP_LOADX = 4'd9;
    localparam logic [3:0] OP_MADD = 4'd10;
    localparam logic [3:0] OP_STORE = 4'd11;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CONTROL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_ACTIVE_CYCLES = 12'h010;
    localparam logic [11:0] REG_ENTRIES_RETIRED = 12'h014;
    localparam logic [11:0] REG_ROWS = 12'h018;
    localparam logic [11:0] REG_LINES_DRAINED = 12'h01C;
    localparam logic [11:0] REG_PARTIAL_EVICTIONS = 12'h020;
    localparam logic [11:0] REG_STALL_CYCLES = 12'h024;

    localparam logic [31:0] ID_VALUE = 32'h5650_5501;
    localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
    localparam logic [31:0] STATUS_FILL_ERR = 32'h0000_0100;
    localparam logic [31:0] STATUS_OP_ERR = 32'h0000_0200;
    localparam logic [31:0] STATUS_PARTIAL = 32'h0000_0400;
    localparam logic [31:0] STATUS_COUNT_ERR = 32'h0000_0800;

    localparam logic [1:0] BEAT_X = 2'd0;
    localparam logic [1:0] BEAT_COUNT = 2'd1;
    localparam logic [1:0] BEAT_PAIR = 2'd2;
    localparam logic [1:0] BEAT_OTHER = 2'd3;

    `include "fma_vectors.svh"

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    string test_name;
    int unsigned seed;
    int errors;
    string first_error;
    real core_period_ns;

    // Loop bounds are variables set at run time, which keeps the simulator's
    // compiler from unrolling the generators into very large code.
    int lanes;
    int beat_words;
    int max_rows;

    int unsigned random_test;
    int unsigned random_op;
    int unsigned random_fill;
    int unsigned random_sink;

    function automatic int unsigned next_random(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned pick(input int unsigned low, input int unsigned high);
        return low + next_random(random_test) % (high - low + 1);
    endfunction

    function automatic void fail(input string message);
        errors++;
        if (errors == 1) begin
            first_error = message;
        end
        $display("BENCH FAIL: [%0t] %s: %s", $time, test_name, message);
        $error("%s: %s", test_name, message);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic core_clk;
    logic hclk;
    logic core_rst_n;
    logic hresetn;
    longint cycle;

    initial begin
        core_period_ns = 0.909;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        core_clk = 1'b0;
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    // hclk starts at a phase unrelated to core_clk. A test may stop it, and
    // it then stays low until released, on the same grid.
    logic hclk_stopped;

    initial begin
        hclk = 1'b0;
        hclk_stopped = 1'b0;
        #0.613;
        forever begin
            #1.25;
            if (hclk || !hclk_stopped) begin
                hclk = ~hclk;
            end
        end
    end

    initial begin
        cycle = 0;
    end

    realtime hclk_rise_ns;

    always @(posedge hclk) begin
        hclk_rise_ns = $realtime;
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // hclk rising edges since core_rst_n last rose
    int core_release_edges;

    initial begin
        core_release_edges = 0;
    end

    always @(posedge hclk) begin
        core_release_edges <= core_rst_n ? core_release_edges + 1 : 0;
    end

    // hclk rising edges since hresetn last rose, also with hclk stopped
    int fabric_release_edges;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            fabric_release_edges <= 0;
        end else begin
            fabric_release_edges <= fabric_release_edges + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic op_valid;
    logic op_ready;
    logic [95:0] op_data;
    logic fill_tvalid;
    logic fill_tready;
    logic [511:0] fill_tdata;
    logic fill_tlast;
    logic res_tvalid;
    logic res_tready;
    logic [511:0] res_tdata;
    logic [63:0] res_tkeep;
    logic [18:0] res_tuser;
    logic res_tlast;
    logic ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0] ahb_htrans;
    logic ahb_hwrite;
    logic [2:0] ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic ahb_hready;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic [8:0] scan_out;

    stack_vpu dut (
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
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (9'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Port drives
    // ------------------------------------------------------------------------

    // The tests set the resets and the register port in drive and then trigger
    // drive_changed, so that only this process writes those inputs. A write
    // made inside a class method does not make Verilator evaluate the
    // combinational logic that reads it.
    typedef struct packed {
        logic core_rst_n;
        logic hresetn;
        logic ahb_hsel;
        logic [11:0] ahb_haddr;
        logic [1:0] ahb_htrans;
        logic ahb_hwrite;
        logic [2:0] ahb_hsize;
        logic [31:0] ahb_hwdata;
    } port_drive_t;

    port_drive_t drive;
    event drive_changed;

    initial begin
        drive.core_rst_n = 1'b0;
        drive.hresetn = 1'b0;
        drive.ahb_hsel = 1'b0;
        drive.ahb_haddr = '0;
        drive.ahb_htrans = 2'b00;
        drive.ahb_hwrite = 1'b0;
        drive.ahb_hsize = 3'd2;
        drive.ahb_hwdata = '0;
        forever begin
            core_rst_n = drive.core_rst_n;
            hresetn = drive.hresetn;
            ahb_hsel = drive.ahb_hsel;
            ahb_haddr = drive.ahb_haddr;
            ahb_htrans = drive.ahb_htrans;
            ahb_hwrite = drive.ahb_hwrite;
            ahb_hsize = drive.ahb_hsize;
            ahb_hwdata = drive.ahb_hwdata;
            @(drive_changed);
        end
    end

    // ------------------------------------------------------------------------
    // Shared bus
    // ------------------------------------------------------------------------

    // A second slave on the bus, always ready, owns every data phase whose
    // address phase did not select this block. ahb_hready is the bus HREADY,
    // taken from the slave that owns the current data phase.
    logic data_phase_here;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_phase_here <= 1'b0;
        end else if (ahb_hready) begin
            data_phase_here <= ahb_hsel;
        end
    end

    assign ahb_hready = data_phase_here ? ahb_hreadyout : 1'b1;

    ref_model model ();

    int protocol_violations;

    tb_protocol_check protocol (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .op_valid      (op_valid),
        .op_ready      (op_ready),
        .fill_tvalid   (fill_tvalid),
        .fill_tready   (fill_tready),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .res_tdata     (res_tdata),
        .res_tkeep     (res_tkeep),
        .res_tuser     (res_tuser),
        .res_tlast     (res_tlast),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .violations    (protocol_violations)
    );

    // ------------------------------------------------------------------------
    // Operation source
    // ------------------------------------------------------------------------

    logic [95:0] op_queue [$];
    int op_gap_percent;
    logic op_log_enable;
    longint op_accept_log [$];
    longint stall_cycles;

    initial begin
        op_valid = 1'b0;
        op_data = '0;
        op_gap_percent = 0;
        op_log_enable = 1'b0;
        stall_cycles = 0;
    end

    always @(posedge core_clk) begin
        if (op_valid && op_ready && op_log_enable) begin
            op_accept_log.push_back(cycle);
        end
        if (core_rst_n && ((op_valid && !op_ready) || (fill_tvalid && !fill_tready))) begin
            stall_cycles <= stall_cycles + 1;
        end
        if (!op_valid || op_ready) begin
            if (op_queue.size() != 0 && next_random(random_op) % 100 >= op_gap_percent) begin
                op_valid <= 1'b1;
                op_data <= op_queue.pop_front();
            end else begin
                op_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill source
    // ------------------------------------------------------------------------

    logic [514:0] fill_queue [$];
    logic [1:0] fill_kind;
    int fill_gap_percent;
    longint fill_first_cycle;
    longint pair_last_cycle;
    longint pair_beats;
    longint x_last_cycle;
    logic x_spacing_check;
    longint fill_wait_cycles [4];

    initial begin
        fill_tvalid = 1'b0;
        fill_tdata = '0;
        fill_tlast = 1'b0;
        fill_kind = BEAT_OTHER;
        fill_gap_percent = 0;
        fill_first_cycle = -1;
        pair_last_cycle = -1;
        pair_beats = 0;
        x_last_cycle = -1000;
        x_spacing_check = 1'b1;
        fill_wait_cycles = '{0, 0, 0, 0};
    end

    always @(posedge core_clk) begin
        logic [514:0] beat;

        // The tests clear these counters, so they take blocking writes here
        if (core_rst_n && fill_tvalid && !fill_tready) begin
            fill_wait_cycles[fill_kind] = fill_wait_cycles[fill_kind] + 1;
        end
        if (fill_tvalid && fill_tready) begin
            if (fill_first_cycle < 0) begin
                fill_first_cycle = cycle;
            end
            if (fill_kind == BEAT_PAIR) begin
                pair_last_cycle = cycle;
                pair_beats = pair_beats + 1;
            end
            if (fill_kind == BEAT_X) begin
                if (x_spacing_check && cycle - x_last_cycle < 16) begin
                    fail($sformatf("x beats accepted %0d cycles apart", cycle - x_last_cycle));
                end
                x_last_cycle <= cycle;
            end
        end
        if (!fill_tvalid || fill_tready) begin
            if (fill_queue.size() != 0 && next_random(random_fill) % 100 >= fill_gap_percent) begin
                beat = fill_queue.pop_front();
                fill_tvalid <= 1'b1;
                fill_kind <= beat[514:513];
                fill_tlast <= beat[512];
                fill_tdata <= beat[511:0];
            end else begin
                fill_tvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result sink and scoreboard
    // ------------------------------------------------------------------------

    int ready_percent;
    logic ready_hold_low;
    int packet;
    int packet_beats;
    int packet_words;
    int packets_received;
    longint beats_received;
    longint partial_beats;
    longint last_beat_cycle;
    longint tlast_cycle;

    initial begin
        res_tready = 1'b0;
        ready_percent = 100;
        ready_hold_low = 1'b0;
        packet = 0;
        packet_beats = 0;
        packet_words = 0;
        packets_received = 0;
        beats_received = 0;
        partial_beats = 0;
        last_beat_cycle = 0;
        tlast_cycle = 0;
    end

    always @(posedge core_clk) begin
        res_tready <= !ready_hold_low && next_random(random_sink) % 100 < ready_percent;
        if (core_rst_n && res_tvalid && res_tready) begin
            check_beat();
        end
    end

    // The model is expanded in this one place, between the edges at which
    // operations are taken and results arrive.
    always @(negedge core_clk) begin
        model.process();
    end

    // Allocation order. A line is allocated no later than the grant of any of
    // its words, and a lane's requests are granted in the lane's order. So
    // when every word of an earlier beat comes after a word of a later beat
    // in its own lane, the later beat's line was allocated first and left
    // out of order.
    typedef int beat_order_t [LANES];

    beat_order_t packet_orders [$];
    logic [18:0] packet_lines [$];

    // Beats that a test expects next, in order, where it knows the order of
    // allocation from its own timing
    logic [18:0] order_lines [$];
    logic [15:0] order_lanes [$];

    function automatic void check_beat_order(input beat_order_t orders);
        logic later_first;
        logic any_word;
        logic [15:0] lanes_seen;

        for (int index = 0; index < packet_orders.size(); index++) begin
            later_first = 1'b1;
            any_word = 1'b0;
            for (int lane = 0; lane < lanes; lane++) begin
                if (packet_orders[index][lane] >= 0) begin
                    any_word = 1'b1;
                    if (orders[lane] < 0 || orders[lane] >= packet_orders[index][lane]) begin
                        later_first = 1'b0;
                    end
                end
            end
            if (any_word && later_first) begin
                fail($sformatf("packet %0d: line %0d (beat %0d) was allocated before line %0d (beat %0d) and left after it",
                               packet, res_tuser, packet_beats, packet_lines[index], index));
                break;
            end
        end
        packet_orders.push_back(orders);
        packet_lines.push_back(res_tuser);

        if (order_lines.size() != 0) begin
            for (int lane = 0; lane < lanes; lane++) begin
                lanes_seen[lane] = orders[lane] >= 0;
            end
            if (res_tuser != order_lines[0] || lanes_seen != order_lanes[0]) begin
                fail($sformatf("packet %0d: beat of line %0d with words %h, line %0d with words %h expected", packet,
                               res_tuser, lanes_seen, order_lines[0], order_lanes[0]));
            end
            void'(order_lines.pop_front());
            void'(order_lanes.pop_front());
        end
    endfunction

    function automatic void check_beat();
        int words;
        logic [3:0] keep;
        int expected_words;
        beat_order_t orders;

        if (packet_beats == 0) begin
            packet_orders.delete();
            packet_lines.delete();
        end
        words = 0;
        for (int lane = 0; lane < lanes; lane++) begin
            keep = res_tkeep[4 * lane +: 4];
            orders[lane] = -1;
            if (keep == 4'hF) begin
                words++;
                if (!model.take(packet, res_tuser, lane, res_tdata[32 * lane +: 32], orders[lane])) begin
                    fail($sformatf("packet %0d: unexpected word line %0d lane %0d value %h", packet, res_tuser, lane,
                                   res_tdata[32 * lane +: 32]));
                end
            end else if (keep != 4'h0) begin
                fail($sformatf("packet %0d: res_tkeep %h keeps part of word %0d", packet, res_tkeep, lane));
            end
        end
        if (words == 0 && (!res_tlast || res_tuser != 19'd0)) begin
            fail($sformatf("packet %0d: beat without words, res_tlast %b, res_tuser %0d", packet, res_tlast, res_tuser));
        end
        if (words > 0 && words < 16) begin
            partial_beats++;
            model.partial_eviction();
        end
        check_beat_order(orders);
        beats_received++;
        packet_beats++;
        packet_words += words;
        last_beat_cycle = cycle;

        if (res_tlast) begin
            tlast_cycle = cycle;
            if (packet >= model.packets_closed) begin
                fail($sformatf("res_tlast of packet %0d before its FLUSH was sent", packet));
            end
            expected_words = model.packet_total[packet % 512];
            if (packet_words != expected_words) begin
                fail($sformatf("packet %0d: %0d words received, %0d expected", packet, packet_words, expected_words));
            end
            if (expected_words == 0 && packet_beats != 1) begin
                fail($sformatf("packet %0d: empty FLUSH gave %0d beats", packet, packet_beats));
            end
            packet++;
            packets_received++;
            packet_beats = 0;
            packet_words = 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register port master
    // ------------------------------------------------------------------------

    event ahb_data_phase;
    logic ahb_in_data_phase;

    initial begin
        ahb_in_data_phase = 1'b0;
    end

    // Bus signals change a little after the hclk edge, because a blocking
    // write at the edge races with the slave's registers in some simulators.
    localparam real AHB_DRIVE_NS = 0.1;

    // With aligned low, the address phase is already driven and is taken at
    // the next hclk edge.
    task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input logic aligned, output logic [31:0] read_data,
                              output logic error, output logic aborted);
        int waits;
        logic previous_ready;
        logic previous_resp;

        read_data = '0;
        error = 1'b0;
        aborted = 1'b0;
        if (aligned) begin
            @(posedge hclk);
            #(AHB_DRIVE_NS);
            drive.ahb_hsel = 1'b1;
            drive.ahb_haddr = address;
            drive.ahb_htrans = 2'b10;
            drive.ahb_hwrite = write;
            drive.ahb_hsize = size;
            -> drive_changed;
        end

        // address phase
        waits = 0;
        do begin
            @(posedge hclk);
            waits++;
        end while (hresetn && !ahb_hready && waits < 200);
        #(AHB_DRIVE_NS);
        drive.ahb_hsel = 1'b0;
        drive.ahb_htrans = 2'b00;
        drive.ahb_hwdata = write_data;
        -> drive_changed;
        if (!hresetn) begin
            aborted = 1'b1;
            return;
        end
        if (waits >= 200) begin
            fail($sformatf("AHB address phase at %h never taken", address));
            aborted = 1'b1;
            return;
        end

        // data phase
        ahb_in_data_phase = 1'b1;
        -> ahb_data_phase;
        previous_ready = 1'b1;
        previous_resp = 1'b0;
        waits = 0;
        forever begin
            @(posedge hclk);
            if (!hresetn) begin
                aborted = 1'b1;
                break;
            end
            if (ahb_hready) begin
                read_data = ahb_hrdata;
                error = ahb_hresp;
                if (error && !(previous_resp && !previous_ready)) begin
                    fail($sformatf("AHB ERROR at %h without its first cycle", address));
                end
                break;
            end
            previous_ready = ahb_hready;
            previous_resp = ahb_hresp;
            waits++;
            if (waits > 400) begin
                fail($sformatf("AHB access at %h never completes", address));
                aborted = 1'b1;
                break;
            end
        end
        ahb_in_data_phase = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // AHB wait states
    // ------------------------------------------------------------------------

    // Every transfer on the bus is followed, whoever drives it. Sampled at the
    // falling edge, where the bus and ahb_hready are settled for the next
    // rising edge. An ERROR response's first cycle counts as a wait state.
    localparam int AHB_WAIT_LIMIT = 7;

    logic ahb_data_open;
    int ahb_waits;
    int ahb_waits_most;

    initial begin
        ahb_data_open = 1'b0;
        ahb_waits = 0;
        ahb_waits_most = 0;
    end

    always @(negedge hclk) begin
        if (!hresetn) begin
            ahb_data_open = 1'b0;
            ahb_waits = 0;
        end else if (!ahb_hready) begin
            if (ahb_data_open) begin
                ahb_waits++;
                if (ahb_waits > ahb_waits_most) begin
                    ahb_waits_most = ahb_waits;
                end
                if (ahb_waits == AHB_WAIT_LIMIT + 1) begin
                    fail($sformatf("AHB transfer takes more than %0d wait states", AHB_WAIT_LIMIT));
                end
            end
        end else begin
            ahb_data_open = ahb_hsel && ahb_htrans[1];
            ahb_waits = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus state
    // ------------------------------------------------------------------------

    logic junk_enable;

    int block_rows [LANES];
    logic [27:0] block_count [LANES][32];
    logic [63:0] block_pairs [LANES][256];
    int block_entries [LANES];
    int lane_line [LANES];
    int lane_carry [LANES];

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // The builders and tests are static methods of a class because Verilator
    // expands every module task into its caller, which made the whole bench
    // one C++ function too large to compile in reasonable time.
    class bench_tests;

        static task reg_write(input logic [11:0] address, input logic [31:0] value);
            logic [31:0] read_data;
            logic error;
            logic aborted;
            ahb_access(1'b1, address, value, 3'd2, 1'b1, read_data, error, aborted);
            if (error || aborted) begin
                fail($sformatf("write of %h to %h: error %b aborted %b", value, address, error, aborted));
            end
        endtask

        static task reg_read(input logic [11:0] address, output logic [31:0] value);
            logic error;
            logic aborted;
            ahb_access(1'b0, address, '0, 3'd2, 1'b1, value, error, aborted);
            if (error || aborted) begin
                fail($sformatf("read of %h: error %b aborted %b", address, error, aborted));
            end
        endtask

        static task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
            logic [31:0] value;
            reg_read(address, value);
            if ((value & mask) !== (expected & mask)) begin
                fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
            end
        endtask

        static task reg_expect_error(input logic write, input logic [11:0] address, input logic [31:0] value,
                                        input logic [2:0] size, input string why);
            logic [31:0] read_data;
            logic error;
            logic aborted;
            ahb_access(write, address, value, size, 1'b1, read_data, error, aborted);
            if (!error || aborted) begin
                fail($sformatf("%s: access to %h gave no ERROR", why, address));
            end
        endtask

        // Two word transfers, the second address phase driven in the first
        // one's data phase. The second request then starts while the first
        // acknowledge is still high on the hclk side.
        static task reg_back_to_back(input logic first_write, input logic [11:0] first_address,
                                     input logic [31:0] first_value, input logic [11:0] second_address,
                                     output logic [31:0] first_data, output logic [31:0] second_data);
            int waits;

            @(posedge hclk);
            #(AHB_DRIVE_NS);
            drive.ahb_hsel = 1'b1;
            drive.ahb_haddr = first_address;
            drive.ahb_htrans = 2'b10;
            drive.ahb_hwrite = first_write;
            drive.ahb_hsize = 3'd2;
            -> drive_changed;

            waits = 0;
            do begin
                @(posedge hclk);
                waits++;
            end while (!ahb_hready && waits < 200);
            if (waits >= 200) begin
                fail($sformatf("address phase at %h never taken", first_address));
            end
            #(AHB_DRIVE_NS);
            drive.ahb_haddr = second_address;
            drive.ahb_hwrite = 1'b0;
            drive.ahb_hwdata = first_value;
            -> drive_changed;

            // first data phase, second address phase
            waits = 0;
            do begin
                @(posedge hclk);
                waits++;
            end while (!ahb_hready && waits < 400);
            first_data = ahb_hrdata;
            if (waits >= 400 || ahb_hresp) begin
                fail($sformatf("first of two transfers at %h: waits %0d, hresp %b", first_address, waits, ahb_hresp));
            end
            #(AHB_DRIVE_NS);
            drive.ahb_hsel = 1'b0;
            drive.ahb_htrans = 2'b00;
            -> drive_changed;

            // second data phase
            waits = 0;
            do begin
                @(posedge hclk);
                waits++;
            end while (!ahb_hready && waits < 400);
            second_data = ahb_hrdata;
            if (waits >= 400 || ahb_hresp) begin
                fail($sformatf("second of two transfers at %h: waits %0d, hresp %b", second_address, waits, ahb_hresp));
            end
        endtask

        static task check_flags();
            reg_expect(REG_STATUS, {20'd0, model.count_error, model.partial_flag, model.op_error, model.fill_error, 8'd0},
                       32'hFFFF_FFFF);
        endtask

        // ------------------------------------------------------------------------
        // Operation and fill builders
        // ------------------------------------------------------------------------

        static function logic [91:0] junk(input logic [91:0] used);
            logic [91:0] bits;
            if (!junk_enable) begin
                return '0;
            end
            bits = {next_random(random_test), next_random(random_test), 28'(next_random(random_test))};
            return bits & ~used;
        endfunction

        static function logic [95:0] op_load_x();
            return {OP_LOAD_X, junk('0)};
        endfunction

        static function logic [95:0] op_load_cnt(input int rows);
            return {OP_LOAD_CNT, junk(92'h3F) | 92'(rows & 63)};
        endfunction

        static function logic [95:0] op_load_pair(input int bank_index, input int entries);
            return {OP_LOAD_PAIR, junk(92'h1_01FF) | (92'(bank_index & 1) << 16) | 92'(entries & 511)};
        endfunction

        static function logic [95:0] op_compute(input int bank_index, input int rows);
            return {OP_COMPUTE, junk(92'h1_003F) | (92'(bank_index & 1) << 16) | 92'(rows & 63)};
        endfunction

        static function logic [95:0] op_flush();
            return {OP_FLUSH, junk('0)};
        endfunction

        static function logic [95:0] op_seti(input int destination, input logic [31:0] immediate);
            return {OP_SETI, junk(92'h1F_FFFF_FFFF) | (92'(destination) << 32) | 92'(immediate)};
        endfunction

        static function logic [95:0] op_loadx(input int destination, input int address);
            return {OP_LOADX, junk(92'h1F_0000_00FF) | (92'(destination) << 32) | 92'(address & 255)};
        endfunction

        static function logic [95:0] op_madd(input int destination, input int p, input int q, input int r);
            return {OP_MADD, junk(92'h1F1F_1F1F_0000_0000) | (92'(destination) << 32) | (92'(p) << 40) | (92'(q) << 48)
                    | (92'(r) << 56)};
        endfunction

        static function logic [95:0] op_store(input int source, input int line);
            return {OP_STORE, junk(92'h1F00_0007_FFFF) | (92'(source) << 40) | 92'(line & 19'h7FFFF)};
        endfunction

        static function void send_op(input logic [95:0] op);
            op_queue.push_back(op);
            model.push_op(op);
        endfunction

        static function void send_beat(input logic [511:0] data, input logic last, input logic [1:0] kind);
            fill_queue.push_back({kind, last, data});
            model.push_fill(data, last);
        endfunction

        // Moderate magnitudes, so sums of 256 products stay far from overflow
        static function logic [31:0] random_value();
            return {1'(next_random(random_test)), 8'(pick(112, 139)), 23'(next_random(random_test))};
        endfunction

        static function logic [31:0] random_column();
            logic [31:0] column;
            column = 32'(pick(0, 255));
            if (junk_enable) begin
                column[31:8] = 24'(next_random(random_test));
            end
            return column;
        endfunction

        static function void load_x_values(input logic [31:0] values [256]);
            logic [511:0] beat;
            send_op(op_load_x());
            for (int j = 0; j < beat_words; j++) begin
                for (int i = 0; i < beat_words; i++) begin
                    beat[32 * i +: 32] = values[16 * j + i];
                end
                send_beat(beat, j == 15, BEAT_X);
            end
        endfunction

        static function void load_x();
            logic [31:0] values [256];
            for (int index = 0; index < 256; index++) begin
                values[index] = random_value();
            end
            load_x_values(values);
        endfunction

        // ------------------------------------------------------------------------
        // Block builder
        // ------------------------------------------------------------------------

        static function void block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_rows[lane] = 0;
                block_entries[lane] = 0;
            end
        endfunction

        static function void block_row(input int lane, input int line, input int length);
            block_count[lane][block_rows[lane]] = {19'(line), 9'(length)};
            block_rows[lane]++;
            if (length >= 1 && length <= 256) begin
                for (int n = 0; n < length; n++) begin
                    block_pairs[lane][block_entries[lane]] = {random_column(), random_value()};
                    block_entries[lane]++;
                end
            end
        endfunction

        // Rows of random length until the lane's 256 entries or 32 rows are used
        static function void block_random_rows(input int lane, input int shortest, input int longest,
                                                  input int empty_percent);
            int length;
            while (block_rows[lane] < max_rows) begin
                length = pick(shortest, longest);
                if (block_entries[lane] + length > 256) begin
                    break;
                end
                if (pick(0, 99) < empty_percent) begin
                    length = 0;
                end
                block_row(lane, lane_line[lane], length);
                lane_line[lane]++;
            end
        endfunction

        // Sends the counts and pairs of the block and returns its row count N
        static function int block_fill(input int bank_index);
            int rows;
            int entries;
            logic [511:0] beat;

            rows = 1;
            entries = 1;
            for (int lane = 0; lane < lanes; lane++) begin
                rows = block_rows[lane] > rows ? block_rows[lane] : rows;
                entries = block_entries[lane] > entries ? block_entries[lane] : entries;
            end

            send_op(op_load_cnt(rows));
            for (int j = 0; j < rows; j++) begin
                for (int lane = 0; lane < lanes; lane++) begin
                    beat[32 * lane +: 32] = {4'(junk_enable ? next_random(random_test) : 0), 28'(pick(257, 511))};
                    if (j < block_rows[lane]) begin
                        beat[32 * lane +: 28] = block_count[lane][j];
                    end
                end
                send_beat(beat, j == rows - 1, BEAT_COUNT);
            end

            send_op(op_load_pair(bank_index, entries));
            for (int i = 0; i < entries; i++) begin
                for (int half = 0; half < 2; half++) begin
                    for (int m = 0; m < lanes / 2; m++) begin
                        beat[64 * m +: 64] = {next_random(random_test), next_random(random_test)};
                        if (i < block_entries[8 * half + m]) begin
                            beat[64 * m +: 64] = block_pairs[8 * half + m][i];
                        end
                    end
                    send_beat(beat, i == entries - 1 && half == 1, BEAT_PAIR);
                end
            end
            return rows;
        endfunction

        static function void block_send(input int bank_index);
            int rows;
            rows = block_fill(bank_index);
            send_op(op_compute(bank_index, rows));
        endfunction

        static function void random_block(input int bank_index, input int shortest, input int longest,
                                             input int empty_percent);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_random_rows(lane, shortest, longest, empty_percent);
            end
            block_send(bank_index);
        endfunction

        // ------------------------------------------------------------------------
        // Waiting
        // ------------------------------------------------------------------------

        static function logic traffic_done();
            return op_queue.size() == 0 && !op_valid && fill_queue.size() == 0 && !fill_tvalid
                && packets_received == model.packets_closed && model.pending_ops() == 0;
        endfunction

        static function void dump_state();
            $display("  ops queued %0d, op_valid %b op_ready %b, fill queued %0d, fill_tvalid %b fill_tready %b",
                     op_queue.size(), op_valid, op_ready, fill_queue.size(), fill_tvalid, fill_tready);
            $display("  res_tvalid %b res_tready %b, packets received %0d of %0d, words outstanding %0d, model ops %0d",
                     res_tvalid, res_tready, packets_received, model.packets_closed, model.outstanding(packet),
                     model.pending_ops());
        endfunction

        static task wait_done(input int limit, input string what);
            longint start;
            start = cycle;
            while (!traffic_done()) begin
                @(posedge core_clk);
                if (cycle - start > limit) begin
                    fail($sformatf("%s: no completion after %0d cycles", what, limit));
                    dump_state();
                    finish();
                end
            end
            repeat (4) @(posedge core_clk);
        endtask

        // Waits until every fill beat has been taken, then lets the writes land
        static task wait_fill(input int limit, input string what);
            longint start;
            start = cycle;
            while (fill_queue.size() != 0 || fill_tvalid) begin
                @(posedge core_clk);
                if (cycle - start > limit) begin
                    fail($sformatf("%s: fill not taken after %0d cycles", what, limit));
                    dump_state();
                    finish();
                end
            end
            repeat (40) @(posedge core_clk);
        endtask

        static task wait_cycles(input int count);
            repeat (count) @(posedge core_clk);
        endtask

        // ------------------------------------------------------------------------
        // Resets
        // ------------------------------------------------------------------------

        // Forgets all traffic in flight on the core side
        static function void core_traffic_lost();
            op_queue.delete();
            fill_queue.delete();
            model.reset();
            packet = 0;
            packet_beats = 0;
            packet_words = 0;
            packets_received = 0;
        endfunction

        static task power_up();
            logic core_first;
            drive.core_rst_n = 1'b0;
            drive.hresetn = 1'b0;
            -> drive_changed;
            core_first = 1'(next_random(random_test));
            repeat (8) @(posedge hclk);
            #0.3;
            if (core_first) begin
                drive.core_rst_n = 1'b1;
                -> drive_changed;
                @(posedge hclk);
                #0.2;
                drive.hresetn = 1'b1;
                -> drive_changed;
            end else begin
                drive.hresetn = 1'b1;
                -> drive_changed;
                @(posedge core_clk);
                #0.2;
                drive.core_rst_n = 1'b1;
                -> drive_changed;
            end
            repeat (8) @(posedge core_clk);
            wait_core_release();
        endtask

        // Returns once an hclk edge has passed since core_rst_n rose, so that
        // the register port serves the next access.
        static task wait_core_release();
            while (!(core_rst_n && core_release_edges >= 1)) begin
                @(negedge hclk);
            end
        endtask

        // ------------------------------------------------------------------------
        // End of run
        // ------------------------------------------------------------------------

        static task finish();
            int total;
            total = errors + protocol_violations + model.model_errors;
            $display("%0d core_clk cycles, %0d result beats, %0d packets, %0d model entries", cycle, beats_received,
                     packets_received, model.entries_retired);
            if (total == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d failures; first: %s", total, errors != 0 ? first_error : "see above");
            end
            $finish;
        endtask

        static task end_of_test(input int limit);
            wait_done(limit, "end of test");
            if (model.outstanding(packet) != 0) begin
                fail($sformatf("%0d expected words never arrived", model.outstanding(packet)));
            end
            check_flags();
            reg_expect(REG_STATUS, 32'd0, STATUS_BUSY);
        endtask

        // ------------------------------------------------------------------------
        // Fills of a given length
        // ------------------------------------------------------------------------

        // Sends the block's counts and pairs with count_delta and pair_delta beats
        // more than announced (at least one), fill_tlast on the last beat sent.
        static function int block_fill_lengths(input int bank_index, input int count_delta, input int pair_delta);
            int rows;
            int entries;
            int beats;
            logic [511:0] beat;

            rows = 1;
            entries = 1;
            for (int lane = 0; lane < lanes; lane++) begin
                rows = block_rows[lane] > rows ? block_rows[lane] : rows;
                entries = block_entries[lane] > entries ? block_entries[lane] : entries;
            end

            send_op(op_load_cnt(rows));
            beats = rows + count_delta < 1 ? 1 : rows + count_delta;
            for (int j = 0; j < beats; j++) begin
                for (int lane = 0; lane < lanes; lane++) begin
                    beat[32 * lane +: 32] = {4'd0, 28'd511};
                    if (j < block_rows[lane]) begin
                        beat[32 * lane +: 28] = block_count[lane][j];
                    end
                end
                send_beat(beat, j == beats - 1, BEAT_OTHER);
            end

            send_op(op_load_pair(bank_index, entries));
            beats = 2 * entries + pair_delta < 1 ? 1 : 2 * entries + pair_delta;
            for (int k = 0; k < beats; k++) begin
                for (int m = 0; m < lanes / 2; m++) begin
                    beat[64 * m +: 64] = {next_random(random_test), next_random(random_test)};
                    if (k / 2 < entries && k / 2 < block_entries[8 * (k % 2) + m]) begin
                        beat[64 * m +: 64] = block_pairs[8 * (k % 2) + m][k / 2];
                    end
                end
                send_beat(beat, k == beats - 1, BEAT_OTHER);
            end
            return rows;
        endfunction

        static function void load_x_length(input int beats);
            logic [511:0] beat;
            send_op(op_load_x());
            for (int j = 0; j < beats; j++) begin
                for (int i = 0; i < beat_words; i++) begin
                    beat[32 * i +: 32] = random_value();
                end
                send_beat(beat, j == beats - 1, BEAT_OTHER);
            end
        endfunction

        // ------------------------------------------------------------------------
        // Throughput measurement
        // ------------------------------------------------------------------------

        // Cycles from the first COMPUTE's acceptance to the FLUSH's last beat
        static task timed_compute(input int first_rows, input int second_rows, output longint span);
            op_accept_log.delete();
            op_log_enable = 1'b1;
            send_op(op_compute(0, first_rows));
            if (second_rows > 0) begin
                send_op(op_compute(1, second_rows));
            end
            send_op(op_flush());
            wait_done(20000, "timed compute");
            op_log_enable = 1'b0;
            span = tlast_cycle - op_accept_log[0];
        endtask

        // Two resident blocks, measured against the span of a one-entry block.
        // The last retire is not seen at the ports, so the window ends at the
        // FLUSH's last beat. It leaves out the latency from issue to retire and
        // takes in the write buffer's tail beyond the one-entry block's, so it
        // can differ from the first issue to the last retire by a few cycles.
        static task resident_rate(input int shortest, input int longest, input longint latency, output real rate);
            int rows_first;
            int rows_second;
            longint entries_before;
            longint span;

            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_random_rows(lane, shortest, longest, 0);
            end
            rows_first = block_fill(0);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_random_rows(lane, shortest, longest, 0);
            end
            rows_second = block_fill(1);
            wait_fill(20000, "resident fill");

            entries_before = model.entries_retired;
            timed_compute(rows_first, rows_second, span);
            rate = real'(model.entries_retired - entries_before) / real'(span - latency + 1);
            $display("resident rows %0d to %0d: %0d entries, %0d cycles from COMPUTE to res_tlast", shortest, longest,
                     model.entries_retired - entries_before, span);
        endtask

        // Moves every lane to the next line that no lane has written yet
        static function void align_lines();
            int highest;
            highest = 0;
            for (int lane = 0; lane < lanes; lane++) begin
                highest = lane_line[lane] > highest ? lane_line[lane] : highest;
            end
            for (int lane = 0; lane < lanes; lane++) begin
                lane_line[lane] = highest;
            end
        endfunction

        // Blocks streamed through the fill, from the first beat after the x load.
        // Only real entries count, not the padding slots of the shorter lanes.
        static task stream_rate(input int shortest, input int longest, input int blocks, output real rate);
            longint entries_before;

            load_x();
            wait_done(20000, "x load");
            fill_first_cycle = -1;
            pair_beats = 0;
            fill_wait_cycles = '{0, 0, 0, 0};
            entries_before = model.entries_retired;
            for (int block = 0; block < blocks; block++) begin
                random_block(block % 2, shortest, longest, 0);
            end
            send_op(op_flush());
            wait_done(40000, "stream");
            rate = real'(model.entries_retired - entries_before) / real'(pair_last_cycle - fill_first_cycle + 1);
            $display("stream rows %0d to %0d: %0d entries, %0d pair beats in %0d cycles, fill_tready low %0d cycles at count beats and %0d at pair beats",
                     shortest, longest, model.entries_retired - entries_before, pair_beats,
                     pair_last_cycle - fill_first_cycle + 1, fill_wait_cycles[BEAT_COUNT], fill_wait_cycles[BEAT_PAIR]);
        endtask

        // ------------------------------------------------------------------------
        // Packed blocks
        // ------------------------------------------------------------------------

        // Rows of shortest to longest entries until the lane's bank holds
        // exactly 256. A row that does not fit is cut, and with continued set
        // its rest opens the lane's next block under the same line index.
        // A row is lengthened where needed so that the block keeps to 32 counts.
        static function void block_packed_rows(input int lane, input int shortest, input int longest,
                                                  input logic continued);
            int length;
            int room;
            int least;

            if (lane_carry[lane] > 0) begin
                block_row(lane, lane_line[lane], lane_carry[lane]);
                lane_line[lane]++;
                lane_carry[lane] = 0;
            end
            while (block_entries[lane] < 256) begin
                room = 256 - block_entries[lane];
                least = room - longest * (max_rows - block_rows[lane] - 1);
                length = pick(shortest, longest);
                length = length < least ? least : length;
                if (length > room) begin
                    block_row(lane, lane_line[lane], room);
                    if (continued) begin
                        lane_carry[lane] = length - room;
                    end else begin
                        lane_line[lane]++;
                    end
                end else begin
                    block_row(lane, lane_line[lane], length);
                    lane_line[lane]++;
                end
            end
        endfunction

        static function void packed_block(input int shortest, input int longest, input logic continued);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_packed_rows(lane, shortest, longest, continued);
                if (block_entries[lane] != 256 || block_rows[lane] > max_rows) begin
                    fail($sformatf("packed block of lane %0d holds %0d entries in %0d rows", lane,
                                   block_entries[lane], block_rows[lane]));
                end
            end
        endfunction

        // Two resident blocks of 256 entries in every lane, every lane
        // starting at the same line as at the start of a slice
        static task packed_resident_rate(input int shortest, input int longest, input longint latency,
                                         output real rate);
            int rows_first;
            int rows_second;
            longint entries_before;
            longint span;

            align_lines();
            packed_block(shortest, longest, 1'b1);
            rows_first = block_fill(0);
            packed_block(shortest, longest, 1'b0);
            rows_second = block_fill(1);
            wait_fill(20000, "packed resident fill");

            entries_before = model.entries_retired;
            timed_compute(rows_first, rows_second, span);
            rate = real'(model.entries_retired - entries_before) / real'(span - latency + 1);
            $display("packed resident rows %0d to %0d: %0d entries, %0d cycles from COMPUTE to res_tlast",
                     shortest, longest, model.entries_retired - entries_before, span);
        endtask

        // Streamed packed blocks, every pair slot a real entry
        static task packed_stream_rate(input int shortest, input int longest, input int blocks, output real rate);
            longint entries_before;
            longint window;

            align_lines();
            load_x();
            wait_done(20000, "x load");
            fill_first_cycle = -1;
            pair_beats = 0;
            fill_wait_cycles = '{0, 0, 0, 0};
            entries_before = model.entries_retired;
            for (int block = 0; block < blocks; block++) begin
                packed_block(shortest, longest, block < blocks - 1);
                block_send(block % 2);
            end
            send_op(op_flush());
            wait_done(40000, "packed stream");
            window = pair_last_cycle - fill_first_cycle + 1;
            rate = real'(model.entries_retired - entries_before) / real'(window);
            $display("packed stream rows %0d to %0d: %0d entries, %0d pair beats in %0d cycles, fill_tready low %0d cycles at count beats and %0d at pair beats",
                     shortest, longest, model.entries_retired - entries_before, pair_beats, window,
                     fill_wait_cycles[BEAT_COUNT], fill_wait_cycles[BEAT_PAIR]);
        endtask

        // ------------------------------------------------------------------------
        // Test: workload
        // ------------------------------------------------------------------------

        static task test_workload();
            longint latency;
            real resident;
            real resident_whole;
            real resident_one;
            real resident_two;
            real resident_one_aligned;
            real resident_two_aligned;
            real stream;
            real stream_whole;
            real stream_one;
            real stream_two;

            power_up();
            load_x();
            wait_done(20000, "x load");

            // one entry per lane gives the fixed latency
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, lane_line[lane], 1);
            end
            void'(block_fill(0));
            wait_fill(20000, "latency fill");
            timed_compute(1, 0, latency);
            $display("fixed latency %0d cycles from COMPUTE to res_tlast", latency);

            resident_rate(1, 32, latency, resident_whole);
            resident_rate(1, 1, latency, resident_one);
            resident_rate(2, 2, latency, resident_two);
            stream_rate(1, 31, 4, stream_whole);
            stream_rate(1, 1, 4, stream_one);
            stream_rate(2, 2, 4, stream_two);
            align_lines();
            resident_rate(1, 1, latency, resident_one_aligned);
            align_lines();
            resident_rate(2, 2, latency, resident_two_aligned);
            packed_resident_rate(1, 32, latency, resident);
            packed_stream_rate(1, 32, 4, stream);
            end_of_test(20000);

            // Throughput of the requirements, on blocks of 256 entries in every lane
            $display("FIGURE resident_nnz_per_cycle %0.2f", resident);
            $display("FIGURE stream_nnz_per_cycle %0.2f", stream);

            // Blocks of whole rows leave the lanes' banks unequally full. The
            // busiest lane then sets the resident window, and the stream pads
            // the shorter lanes' slots.
            $display("FIGURE resident_nnz_per_cycle_whole_rows %0.2f", resident_whole);
            $display("FIGURE stream_nnz_per_cycle_whole_rows %0.2f", stream_whole);
            $display("FIGURE resident_nnz_per_cycle_rows_of_1 %0.2f", resident_one);
            $display("FIGURE resident_nnz_per_cycle_rows_of_2 %0.2f", resident_two);
            // Rows of 1 and of 2 with every lane starting at the same line, as
            // at the start of a slice. The two figures above start from the
            // lines where the mixed rows left each lane, up to 14 lines apart.
            $display("FIGURE resident_nnz_per_cycle_rows_of_1_aligned %0.2f", resident_one_aligned);
            $display("FIGURE resident_nnz_per_cycle_rows_of_2_aligned %0.2f", resident_two_aligned);
            $display("FIGURE stream_nnz_per_cycle_rows_of_1 %0.2f", stream_one);
            $display("FIGURE stream_nnz_per_cycle_rows_of_2 %0.2f", stream_two);
            $display("FIGURE cycles %0d", cycle);
            if (resident < 15.5) begin
                $display("note: resident_nnz_per_cycle %0.2f is below its goal of 15.5", resident);
            end
            if (stream < 7.5) begin
                $display("note: stream_nnz_per_cycle %0.2f is below its goal of 7.5", stream);
            end
        endtask

        // ------------------------------------------------------------------------
        // Near-path operands
        // ------------------------------------------------------------------------

        // Inverse of an odd number modulo 2^32, by Newton steps
        static function logic [31:0] odd_inverse(input logic [31:0] value);
            logic [31:0] inverse;
            inverse = value;
            for (int step = 0; step < 5; step++) begin
                inverse = inverse * (32'd2 - value * inverse);
            end
            return inverse;
        endfunction

        // r one binade above p x q with the opposite sign, where the only bit
        // of the difference below its round bit is the last product bit. The
        // round bit is set and the kept last bit is clear, so that one bit
        // alone decides the rounding.
        static function void last_bit_sticky(output logic [31:0] a, output logic [31:0] b, output logic [31:0] c);
            logic [23:0] mantissa_a;
            logic [23:0] mantissa_b;
            logic [23:0] mantissa_c;
            logic [24:0] low_b;
            logic [47:0] product;
            logic [49:0] difference;
            int exponent_a;
            int exponent_b;
            int exponent_p;
            logic sign_a;
            logic sign_b;

            forever begin
                mantissa_a = {1'b1, 23'(next_random(random_test))} | 24'd1;
                low_b = 25'(32'h00FF_FFFF * odd_inverse({8'd0, mantissa_a}));
                if (low_b[24] || !low_b[23]) begin
                    continue;
                end
                mantissa_b = low_b[23:0];
                product = {24'd0, mantissa_a} * {24'd0, mantissa_b};
                if (!product[47]) begin
                    continue;
                end
                mantissa_c = 24'(pick(32'h0080_0000 + 32'(product[47:25]) + 1, 32'h00FF_FFFF));
                difference = {1'b0, mantissa_c, 25'd0} - {2'b00, product};
                if (difference[25]) begin
                    mantissa_c = mantissa_c ^ 24'd1;
                    difference = {1'b0, mantissa_c, 25'd0} - {2'b00, product};
                end
                if (difference[48] && !difference[25] && difference[24:0] == 25'h100_0001) begin
                    break;
                end
            end
            exponent_a = pick(110, 140);
            exponent_b = pick(110, 140);
            exponent_p = exponent_a + exponent_b - 127 + 1;
            sign_a = 1'(next_random(random_test));
            sign_b = 1'(next_random(random_test));
            a = {sign_a, 8'(exponent_a), mantissa_a[22:0]};
            b = {sign_b, 8'(exponent_b), mantissa_b[22:0]};
            c = {~(sign_a ^ sign_b), 8'(exponent_p + 1), mantissa_c[22:0]};
        endfunction

        // An addend that cancels the rounded product: opposite sign, the
        // exponent moved by -1, 0 or +1 and the low bits disturbed, so that
        // the leading bit of the sum falls anywhere in the field
        static function logic [31:0] cancelling_addend(input logic [31:0] a, input logic [31:0] b);
            logic [31:0] rounded;
            logic [31:0] addend;
            int shift;

            rounded = model.fp_fma(a, b, 32'd0);
            if (rounded[30:23] < 8'd2 || rounded[30:23] > 8'd253) begin
                return random_value();
            end
            addend = rounded ^ 32'h8000_0000;
            shift = pick(0, 23);
            addend[22:0] = addend[22:0] ^ 23'(next_random(random_test) & ((32'd1 << shift) - 1));
            addend[30:23] = 8'(int'(addend[30:23]) + pick(0, 2) - 1);
            return addend;
        endfunction

        // ------------------------------------------------------------------------
        // Test: fp
        // ------------------------------------------------------------------------

        static task test_fp();
            logic [31:0] values [256];
            logic [31:0] result;
            logic [31:0] specials [12];
            int line;
            logic [31:0] sticky_a [16];
            logic [31:0] sticky_b [16];
            logic [31:0] sticky_c [16];
            logic [31:0] a;
            logic [31:0] b;
            logic [31:0] c;
            logic [31:0] sum;
            int base;
            int column;

            power_up();
            op_gap_percent = 10;
            fill_gap_percent = 10;
            ready_percent = 80;

            specials = '{32'h7F80_0000, 32'hFF80_0000, 32'h7F81_2345, 32'h0000_0123, 32'h8000_0000, 32'h0000_0000,
                         32'h7F7F_FFFF, 32'h0080_0000, 32'h8080_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h1F80_0000};
            for (int index = 0; index < 256; index++) begin
                values[index] = index < 12 ? specials[index] : random_value();
            end
            for (int index = 0; index < 16; index++) begin
                last_bit_sticky(sticky_a[index], sticky_b[index], sticky_c[index]);
                values[240 + index] = sticky_b[index];
            end
            load_x_values(values);

            // vectors through MADD, the model checked on the way
            for (int index = 0; index < FP_VECTOR_COUNT; index++) begin
                result = model.fp_fma(FP_VECTORS[index][127:96], FP_VECTORS[index][95:64], FP_VECTORS[index][63:32]);
                if (result !== FP_VECTORS[index][31:0]) begin
                    fail($sformatf("model: fma(%h, %h, %h) = %h, exact result %h", FP_VECTORS[index][127:96],
                                   FP_VECTORS[index][95:64], FP_VECTORS[index][63:32], result, FP_VECTORS[index][31:0]));
                end
                send_op(op_seti(1, FP_VECTORS[index][127:96]));
                send_op(op_seti(2, FP_VECTORS[index][95:64]));
                send_op(op_seti(3, FP_VECTORS[index][63:32]));
                send_op(op_madd(4, 1, 2, 3));
                send_op(op_store(4, 1000 + index));
                if (index % 16 == 15) begin
                    send_op(op_flush());
                end
            end
            send_op(op_flush());

            // products that round up to the smallest normal, or stay below it
            for (int index = 0; index < 8; index++) begin
                send_op(op_seti(5, {index[0], index[1] ? 31'h3F7F_FFFF : 31'h3F7F_FFFE}));
                send_op(op_seti(6, index[1] ? 32'h0080_0000 : 32'h0080_0001));
                send_op(op_seti(7, {index[2] ? ~index[0] : index[0], 31'd0}));
                send_op(op_madd(8, 5, 6, 7));
                send_op(op_store(8, 1100 + index));
            end
            send_op(op_flush());

            // dependent register operations back to back
            send_op(op_seti(10, 32'h3FC0_0000));
            send_op(op_seti(11, 32'hBF00_0000));
            for (int step = 0; step < 6; step++) begin
                send_op(op_madd(10, 10, 11, 10));
                send_op(op_madd(12, 10, 10, 11));
                send_op(op_store(12, 1200 + step));
            end
            send_op(op_madd(13, 13 - 1, 12, 12));
            send_op(op_store(13, 1210));

            // P, Q and R in turn read the result of the operation just before
            send_op(op_seti(24, 32'h3F40_0000));
            send_op(op_seti(25, 32'h3E99_999A));
            send_op(op_seti(26, 32'hBF20_0000));
            send_op(op_seti(27, 32'h4010_0000));
            send_op(op_seti(28, 32'h3F00_0000));
            for (int step = 0; step < 4; step++) begin
                send_op(op_madd(26, 28, 24, 25));
                send_op(op_madd(27, 24, 26, 25));
                send_op(op_madd(28, 24, 25, 27));
            end
            send_op(op_store(26, 1212));
            send_op(op_store(27, 1213));
            send_op(op_store(28, 1214));

            // moves keep their bits, LOADX reads every lane's x RAM
            send_op(op_seti(20, 32'h1234_5678));
            send_op(op_store(20, 1220));
            for (int index = 0; index < 12; index++) begin
                send_op(op_loadx(21, index));
                send_op(op_madd(22, 21, 21, 21));
                send_op(op_store(22, 1230 + index));
            end
            send_op(op_loadx(23, 200));
            send_op(op_store(23, 1250));
            send_op(op_flush());

            // near-path MADDs: the last product bit alone decides the rounding
            for (int index = 0; index < 16; index++) begin
                send_op(op_seti(1, sticky_a[index]));
                send_op(op_seti(2, sticky_b[index]));
                send_op(op_seti(3, sticky_c[index]));
                send_op(op_madd(4, 1, 2, 3));
                send_op(op_store(4, 1260 + index));
            end
            send_op(op_flush());

            // near-path MADDs that cancel a varying number of leading bits
            for (int index = 0; index < 96; index++) begin
                a = random_value();
                b = random_value();
                send_op(op_seti(1, a));
                send_op(op_seti(2, b));
                send_op(op_seti(3, cancelling_addend(a, b)));
                send_op(op_madd(4, 1, 2, 3));
                send_op(op_store(4, 1400 + index));
                if (index % 16 == 15) begin
                    send_op(op_flush());
                end
            end

            // rows of special values
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                line = 1300;
                // tiny products flush to -0: one gives +0, two give -0
                block_row(lane, line++, 1);
                block_pairs[lane][block_entries[lane] - 1] = {32'd7, 32'h8080_0000};
                block_row(lane, line++, 2);
                block_pairs[lane][block_entries[lane] - 2] = {32'd7, 32'h8080_0000};
                block_pairs[lane][block_entries[lane] - 1] = {32'd8, 32'h0080_0000};
                // inf in one partial sum and -inf in the other
                block_row(lane, line++, 2);
                block_pairs[lane][block_entries[lane] - 2] = {32'd0, 32'h3F80_0000};
                block_pairs[lane][block_entries[lane] - 1] = {32'd1, 32'h3F80_0000};
                // NaN value, subnormal value, overflow
                block_row(lane, line++, 3);
                block_pairs[lane][block_entries[lane] - 3] = {32'd9, 32'h7FA0_0001};
                block_pairs[lane][block_entries[lane] - 2] = {32'd9, random_value()};
                block_pairs[lane][block_entries[lane] - 1] = {32'd9, random_value()};
                block_row(lane, line++, 2);
                block_pairs[lane][block_entries[lane] - 2] = {32'd6, 32'h0000_0001};
                block_pairs[lane][block_entries[lane] - 1] = {32'd3, 32'h3F80_0000};
                block_row(lane, line++, 4);
                block_pairs[lane][block_entries[lane] - 4] = {32'd6, 32'h7F7F_FFFF};
                block_pairs[lane][block_entries[lane] - 3] = {32'd6, 32'h4000_0000};
                block_pairs[lane][block_entries[lane] - 2] = {32'd6, 32'hFF7F_FFFF};
                block_pairs[lane][block_entries[lane] - 1] = {32'd9, 32'h3F80_0000};
                // exact cancellation inside a partial sum
                block_row(lane, line++, 3);
                block_pairs[lane][block_entries[lane] - 3] = {32'd9, 32'h4B80_0000};
                block_pairs[lane][block_entries[lane] - 2] = {32'd9, 32'h3F80_0000};
                block_pairs[lane][block_entries[lane] - 1] = {32'd10, 32'h4B80_0000};
                // the two partial sums cancel exactly
                block_row(lane, line++, 2);
                block_pairs[lane][block_entries[lane] - 2] = {32'd9, values[200 + lane]};
                block_pairs[lane][block_entries[lane] - 1] = {32'd9, values[200 + lane] ^ 32'h8000_0000};
                block_row(lane, line++, 4);
                block_pairs[lane][block_entries[lane] - 4] = {32'd9, 32'h3F80_0000};
                block_pairs[lane][block_entries[lane] - 3] = {32'd9, 32'hBF80_0000};
                block_pairs[lane][block_entries[lane] - 2] = {32'd12, values[220 + lane]};
                block_pairs[lane][block_entries[lane] - 1] = {32'd12, values[220 + lane] ^ 32'h8000_0000};
                // a random mix of specials
                for (int row = 0; row < 6; row++) begin
                    block_row(lane, line++, pick(1, 8));
                    for (int n = 1; n <= block_count[lane][block_rows[lane] - 1][8:0]; n++) begin
                        if (pick(0, 2) == 0) begin
                            block_pairs[lane][block_entries[lane] - n] = {32'(pick(0, 11)),
                                                                          pick(0, 1) ? specials[pick(0, 11)] : random_value()};
                        end
                    end
                end
            end
            block_send(0);
            send_op(op_flush());

            // accumulated near-path sums, each product against a partial sum
            // that cancels it
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int row = 0; row < 20; row++) begin
                    block_row(lane, 1600 + row, 6);
                    base = block_entries[lane] - 6;
                    for (int half = 0; half < 2; half++) begin
                        column = pick(12, 199);
                        a = random_value();
                        c = cancelling_addend(a, values[column]);
                        sum = model.fp_fma(a, values[column], c);
                        block_pairs[lane][base + half] = {32'd9, c};
                        block_pairs[lane][base + 2 + half] = {32'(column), a};
                        block_pairs[lane][base + 4 + half] = {32'd9, cancelling_addend(sum, 32'h3F80_0000)};
                    end
                end
                for (int row = 0; row < 4; row++) begin
                    block_row(lane, 1620 + row, 3);
                    column = 240 + (lane + 5 * row) % 16;
                    block_pairs[lane][block_entries[lane] - 3] = {32'd9, sticky_c[column - 240]};
                    block_pairs[lane][block_entries[lane] - 1] = {32'(column), sticky_a[column - 240]};
                end
            end
            block_send(1);
            send_op(op_flush());
            end_of_test(40000);
        endtask

        // ------------------------------------------------------------------------
        // Test: wbuf
        // ------------------------------------------------------------------------

        static task test_wbuf();
            int bank_index;
            int base;
            int lengths [12];

            power_up();
            op_gap_percent = 10;
            fill_gap_percent = 10;
            ready_percent = 85;
            load_x();

            // lane 5 leaves line 0 partial in slice 0, slice 1 hits valid words
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, 0, lane == 5 ? 0 : pick(1, 8));
                block_row(lane, 1, pick(1, 8));
            end
            block_send(0);
            load_x();
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, 0, pick(1, 8));
                block_row(lane, 1, pick(1, 8));
            end
            block_send(1);
            send_op(op_flush());

            // STORE onto words already valid
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, 300, pick(1, 4));
            end
            block_send(0);
            send_op(op_seti(1, 32'h4020_0000));
            send_op(op_store(1, 300));
            send_op(op_store(1, 300));
            send_op(op_flush());

            // every lane misses on its own line at once
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 12; j++) begin
                    block_row(lane, 400 + 40 * lane + j, 1);
                end
            end
            block_send(1);
            send_op(op_flush());

            // lanes request one new line one cycle apart
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, 2000, lane + 1);
                for (int j = 0; j < 8; j++) begin
                    block_row(lane, 2001 + j, 16);
                end
            end
            block_send(0);

            // the last word of a line arrives around its eviction
            lengths = '{2, 4, 6, 7, 8, 9, 10, 11, 12, 14, 17, 24};
            bank_index = 1;
            for (int sweep = 0; sweep < 12; sweep++) begin
                base = 3000 + 20 * sweep;
                block_begin();
                for (int lane = 0; lane < lanes; lane++) begin
                    block_row(lane, base, lane == 15 ? lengths[sweep] : 1);
                    for (int j = 1; j < 10; j++) begin
                        block_row(lane, base + j, 1);
                    end
                end
                block_send(bank_index);
                bank_index = 1 - bank_index;
            end
            send_op(op_flush());

            // partial lines from empty rows and idle lanes
            for (int block = 0; block < 2; block++) begin
                block_begin();
                for (int lane = 0; lane < lanes; lane++) begin
                    if (lane % 5 != 2) begin
                        block_random_rows(lane, 1, 12, 30);
                    end
                end
                block_send(bank_index);
                bank_index = 1 - bank_index;
            end
            send_op(op_flush());

            // two matrices with the same x, a FLUSH between them
            for (int matrix = 0; matrix < 2; matrix++) begin
                for (int lane = 0; lane < lanes; lane++) begin
                    lane_line[lane] = 0;
                end
                random_block(bank_index, 1, 10, 0);
                bank_index = 1 - bank_index;
                send_op(op_flush());
            end
            end_of_test(60000);
        endtask

        // ------------------------------------------------------------------------
        // Test: flush
        // ------------------------------------------------------------------------

        static task test_flush();
            power_up();
            ready_percent = 70;

            // nothing written yet
            send_op(op_flush());
            send_op(op_flush());
            wait_done(2000, "empty FLUSH");

            // full lines only, then FLUSH after FLUSH
            load_x();
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < beat_words; j++) begin
                    block_row(lane, j, pick(1, 3));
                end
            end
            block_send(0);
            send_op(op_flush());
            send_op(op_flush());
            send_op(op_flush());

            // a single STORE line
            send_op(op_seti(0, 32'hC000_0000));
            send_op(op_store(0, 7));
            send_op(op_flush());
            send_op(op_flush());

            // one lane writes a partial line
            block_begin();
            block_row(3, 9, 5);
            block_send(1);
            send_op(op_flush());
            send_op(op_flush());
            end_of_test(20000);
        endtask

        // ------------------------------------------------------------------------
        // Test: backpressure
        // ------------------------------------------------------------------------

        static task test_backpressure();
            int quiet;
            longint start;

            power_up();
            ready_hold_low = 1'b1;

            load_x();
            for (int block = 0; block < 8; block++) begin
                block_begin();
                for (int lane = 0; lane < lanes; lane++) begin
                    for (int j = 0; j < max_rows; j++) begin
                        block_row(lane, lane_line[lane], pick(1, 4));
                        lane_line[lane]++;
                    end
                end
                block_send(block % 2);
            end

            // zero counts at every position among rows of one entry, then
            // blocks that end on zero counts
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < max_rows; j++) begin
                    block_row(lane, lane_line[lane], (j == lane || j == max_rows - 1 - lane) ? 0 : 1);
                    lane_line[lane]++;
                end
            end
            block_send(0);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < max_rows; j++) begin
                    block_row(lane, lane_line[lane], j < lane ? 1 : 0);
                    lane_line[lane]++;
                end
            end
            block_send(1);
            send_op(op_flush());

            // hold res_tready low until the ports have stopped
            quiet = 0;
            start = cycle;
            while (quiet < 400 && cycle - start < 30000) begin
                @(posedge core_clk);
                if ((op_valid && op_ready) || (fill_tvalid && fill_tready)) begin
                    quiet = 0;
                end else begin
                    quiet++;
                end
            end
            if (fill_queue.size() == 0 && !fill_tvalid) begin
                fail("every fill beat was taken while res_tready was held low");
            end
            if (!res_tvalid) begin
                fail("no result beat offered while res_tready was held low");
            end
            $display("ports stopped with %0d fill beats and %0d operations left, %0d beats taken", fill_queue.size(),
                     op_queue.size(), beats_received);

            ready_hold_low = 1'b0;
            ready_percent = 50;
            end_of_test(60000);
        endtask

        // ------------------------------------------------------------------------
        // Test: skew
        // ------------------------------------------------------------------------

        static task test_skew();
            power_up();
            op_gap_percent = 5;
            fill_gap_percent = 5;
            ready_percent = 90;
            load_x();

            // lane 0 one row of 256, lane 1 32 rows of 8, over two banks
            for (int block = 0; block < 4; block++) begin
                block_begin();
                block_row(0, block, 256);
                for (int j = 0; j < max_rows; j++) begin
                    block_row(1, 32 * block + j, 8);
                end
                for (int lane = 2; lane < lanes; lane++) begin
                    block_random_rows(lane, 1, 32, 0);
                end
                block_send(block % 2);
            end
            send_op(op_flush());
            wait_done(60000, "unequal rows");

            // 1-entry rows at full rate while the next block's counts arrive
            op_gap_percent = 0;
            fill_gap_percent = 0;
            ready_percent = 100;
            for (int block = 0; block < 6; block++) begin
                block_begin();
                for (int lane = 0; lane < lanes; lane++) begin
                    for (int j = 0; j < max_rows; j++) begin
                        block_row(lane, lane_line[lane], 1);
                        lane_line[lane]++;
                    end
                end
                block_send(block % 2);
            end
            send_op(op_flush());
            end_of_test(40000);
        endtask

        // ------------------------------------------------------------------------
        // Test: fill_err
        // ------------------------------------------------------------------------

        static function void small_block(input int rows, input int longest);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < rows; j++) begin
                    block_row(lane, lane_line[lane], pick(1, longest));
                    lane_line[lane]++;
                end
            end
        endfunction

        static task test_fill_err();
            int rows;

            power_up();
            op_gap_percent = 10;
            fill_gap_percent = 10;
            ready_percent = 90;
            load_x();

            // short count fill
            small_block(4, 6);
            rows = block_fill_lengths(0, -2, 0);
            send_op(op_compute(0, rows));
            send_op(op_flush());
            wait_done(10000, "short count fill");
            check_flags();
            reg_write(REG_STATUS, STATUS_FILL_ERR);
            model.clear_flags(1'b1, 1'b0);
            check_flags();

            // short pair fill with its COMPUTE already queued
            small_block(4, 6);
            rows = block_fill_lengths(1, 0, -6);
            send_op(op_compute(1, rows));
            send_op(op_flush());
            wait_done(10000, "short pair fill");
            check_flags();
            reg_write(REG_STATUS, STATUS_FILL_ERR);
            model.clear_flags(1'b1, 1'b0);

            // long count fill, then long pair fill
            small_block(3, 6);
            rows = block_fill_lengths(0, 2, 0);
            send_op(op_compute(0, rows));
            small_block(2, 5);
            rows = block_fill_lengths(1, 0, 3);
            send_op(op_compute(1, rows));
            send_op(op_flush());

            // a correct block after the errors
            random_block(0, 1, 8, 0);
            send_op(op_flush());
            wait_done(10000, "long fills");
            check_flags();
            reg_write(REG_STATUS, STATUS_FILL_ERR);
            model.clear_flags(1'b1, 1'b0);

            // short and long x loads
            load_x_length(9);
            random_block(1, 1, 8, 0);
            load_x_length(18);
            random_block(0, 1, 8, 0);
            send_op(op_flush());
            end_of_test(20000);
        endtask

        // ------------------------------------------------------------------------
        // Test: core_reset
        // ------------------------------------------------------------------------

        // An access whose address phase is taken at the first hclk edge from now
        static task first_access(input logic [11:0] address, output logic [31:0] value, output logic error);
            logic aborted;
            drive.ahb_hsel = 1'b1;
            drive.ahb_haddr = address;
            drive.ahb_htrans = 2'b10;
            drive.ahb_hwrite = 1'b0;
            drive.ahb_hsize = 3'd2;
            -> drive_changed;
            ahb_access(1'b0, address, '0, 3'd2, 1'b0, value, error, aborted);
            if (aborted) begin
                fail($sformatf("access to %h after a reset was aborted", address));
            end
        endtask

        // A read of ID with its address phase at the first hclk edge after
        // core_rst_n rises, which may end with either response, then one
        // that follows it, served
        static task first_core_access();
            logic [31:0] value;
            logic error;
            first_access(REG_ID, value, error);
            if (!error && value !== ID_VALUE) begin
                fail($sformatf("ID read at the first hclk edge after core reset gave OKAY with %h", value));
            end
            first_access(REG_ID, value, error);
            if (error || value !== ID_VALUE) begin
                fail($sformatf("ID read after the first access after core reset: error %b, data %h", error, value));
            end
        endtask

        // Counts core_clk edges from now until the held operation is taken
        static task expect_op_taken(input int limit, input string what);
            int edges;
            edges = 0;
            do begin
                @(posedge core_clk);
                edges++;
            end while (!(op_valid && op_ready) && edges < 64);
            if (edges > limit) begin
                fail($sformatf("%s: held operation taken %0d core_clk edges after core_rst_n rose", what, edges));
            end
        endtask

        static task test_core_reset();
            logic [95:0] held_op;
            logic [511:0] held_data;
            logic held_last;
            logic [31:0] read_data;
            logic error;
            logic aborted;
            logic [511:0] beat;
            longint start;

            power_up();
            op_gap_percent = 25;
            fill_gap_percent = 25;
            ready_percent = 70;

            // traffic with a flag set and counting off, all lost at the reset
            reg_write(REG_CONTROL, 32'd0);
            send_op({4'd0, 92'd0});
            load_x();
            for (int block = 0; block < 6; block++) begin
                random_block(block % 2, 1, 16, 0);
                send_op(op_seti(block, random_value()));
                send_op(op_seti(block + 8, random_value()));
            end
            send_op(op_flush());

            // assert the reset while an operation and a fill beat are offered
            start = cycle;
            forever begin
                @(posedge core_clk);
                #(core_period_ns / 4.0);
                if (op_valid && op_data[95:92] == OP_SETI && fill_tvalid && beats_received != 0) begin
                    break;
                end
                if (cycle - start > 5000) begin
                    fail("no cycle with a SETI and a fill beat offered while results flow");
                    finish();
                end
            end
            $display("core reset at cycle %0d with %0d beats received, res_tvalid %b", cycle, beats_received, res_tvalid);
            drive.core_rst_n = 1'b0;
            -> drive_changed;
            held_op = op_data;
            held_data = fill_tdata;
            held_last = fill_tlast;
            core_traffic_lost();

            reg_expect_error(1'b0, REG_ID, '0, 3'd2, "read during core reset");
            reg_expect_error(1'b1, REG_CONTROL, 32'd0, 3'd2, "write during core reset");
            wait_cycles(6);

            // the held operation and beat start the traffic after the reset
            model.push_op(held_op);
            model.push_fill(held_data, held_last);
            send_op(op_store(int'(held_op[36:32]), 5000));
            send_op(op_load_x());
            if (!held_last) begin
                for (int j = 1; j < beat_words; j++) begin
                    for (int i = 0; i < beat_words; i++) begin
                        beat[32 * i +: 32] = random_value();
                    end
                    send_beat(beat, j == 15, BEAT_OTHER);
                end
            end
            random_block(0, 1, 16, 0);
            send_op(op_flush());

            #(core_period_ns / 3.0);
            drive.core_rst_n = 1'b1;
            -> drive_changed;
            fork
                first_core_access();
                expect_op_taken(5, "core reset in traffic");
            join
            wait_done(20000, "traffic after core reset");
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);
            reg_expect(REG_ENTRIES_RETIRED, 32'(model.entries_retired), 32'hFFFF_FFFF);
            reg_expect(REG_ROWS, 32'(model.rows_produced), 32'hFFFF_FFFF);
            check_flags();

            // reset with idle lanes while a register write waits for the core
            reg_write(REG_CONTROL, 32'd0);
            fork
                begin
                    ahb_access(1'b1, REG_CONTROL, 32'd0, 3'd2, 1'b1, read_data, error, aborted);
                    if (!error || aborted) begin
                        fail($sformatf("write waiting at core reset: error %b aborted %b", error, aborted));
                    end
                end
                begin
                    @(ahb_data_phase);
                    #0.1;
                    drive.core_rst_n = 1'b0;
                    -> drive_changed;
                    core_traffic_lost();
                end
            join
            wait_cycles(6);
            reg_expect_error(1'b0, REG_STATUS, '0, 3'd2, "read during idle core reset");
            load_x();
            random_block(1, 1, 16, 0);
            send_op(op_flush());
            @(posedge core_clk);
            #(core_period_ns / 3.0);
            drive.core_rst_n = 1'b1;
            -> drive_changed;
            fork
                first_core_access();
                expect_op_taken(5, "idle core reset");
            join
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);
            core_reset_windows();
            end_of_test(20000);
        endtask

        // One access of CONTROL against a core reset from fall_ns to rise_ns,
        // both relative to the hclk edge that takes the address phase. The
        // response must be ERROR when the reset meets the span from that edge
        // to two cycles before the edge that decides the response, which is
        // one cycle before the response shows, and OKAY when it misses the
        // span from the edge before. A change within SETUP_NS of an edge may
        // count at the next edge.
        static task core_reset_against_access(input logic write, input real fall_ns, input real rise_ns,
                                              output int mismatches);
            localparam real HCLK_NS = 2.5;
            localparam real SETUP_NS = 0.05;
            logic [31:0] read_data;
            logic [31:0] control;
            logic error;
            logic aborted;
            logic error_allowed;
            logic okay_allowed;
            realtime start;
            realtime address_edge;
            realtime decision_edge;
            realtime response_end;
            int lead;

            // CONTROL holds 0, which differs from its reset value
            reg_write(REG_CONTROL, 32'd0);
            repeat (3) @(posedge core_clk);
            @(posedge hclk);
            start = $realtime;
            lead = 3;
            while (lead * HCLK_NS + fall_ns < 0.5) begin
                lead++;
            end
            address_edge = start + lead * HCLK_NS;
            fork
                begin
                    repeat (lead - 1) @(posedge hclk);
                    #(AHB_DRIVE_NS);
                    drive.ahb_hsel = 1'b1;
                    drive.ahb_haddr = REG_CONTROL;
                    drive.ahb_htrans = 2'b10;
                    drive.ahb_hwrite = write;
                    drive.ahb_hsize = 3'd2;
                    -> drive_changed;
                    ahb_access(write, REG_CONTROL, 32'd0, 3'd2, 1'b0, read_data, error, aborted);
                    response_end = $realtime;
                end
                begin
                    #(address_edge + fall_ns - start);
                    drive.core_rst_n = 1'b0;
                    -> drive_changed;
                    core_traffic_lost();
                    #(address_edge + rise_ns - $realtime);
                    drive.core_rst_n = 1'b1;
                    -> drive_changed;
                end
            join
            decision_edge = response_end - (error ? 2 : 1) * HCLK_NS;
            error_allowed = (address_edge + fall_ns < decision_edge - 2 * HCLK_NS) && (rise_ns + SETUP_NS > -HCLK_NS);
            okay_allowed = !((address_edge + fall_ns + SETUP_NS < decision_edge - 2 * HCLK_NS) && (rise_ns > SETUP_NS));
            repeat (8) @(posedge core_clk);
            wait_core_release();
            if (!ahb_hreadyout) begin
                fail($sformatf("ahb_hreadyout low %0d hclk edges after the core reset's release", core_release_edges));
            end

            // an ERROR write never lands, an OKAY one lands after the reset only
            reg_read(REG_CONTROL, control);
            mismatches = 0;
            if (aborted || (error ? !error_allowed : !okay_allowed)) begin
                mismatches++;
                $display("core reset from %0.2f to %0.2f ns against a %s taken at %0.3f ns: %s, expected %s",
                         fall_ns, rise_ns, write ? "write" : "read", address_edge, error ? "ERROR" : "OKAY",
                         error ? "OKAY" : "ERROR");
            end
            if (!error && !write && read_data !== (rise_ns < 0.0 ? 32'd1 : 32'd0)) begin
                mismatches++;
                $display("core reset from %0.2f to %0.2f ns against a read: OKAY with data %h", fall_ns, rise_ns, read_data);
            end
            if (control !== ((!error && write && rise_ns < 0.0) ? 32'd0 : 32'd1)) begin
                mismatches++;
                $display("core reset from %0.2f to %0.2f ns against a %s answered %s: CONTROL %h",
                         fall_ns, rise_ns, write ? "write" : "read", error ? "ERROR" : "OKAY", control);
            end
        endtask

        // The reset's fall swept from before the address phase to after the
        // response, then its rise swept from well before to after it.
        static task core_reset_windows();
            int mismatches;
            int total;
            real offset;

            wait_done(20000, "traffic before the error windows");
            total = 0;
            for (int step = 0; step < 60; step++) begin
                offset = -4.87 + 0.37 * step;
                for (int write = 0; write < 2; write++) begin
                    core_reset_against_access(1'(write), offset, offset + 25.0, mismatches);
                    total += mismatches;
                end
            end
            for (int step = 0; step < 52; step++) begin
                offset = -13.13 + 0.37 * step;
                for (int write = 0; write < 2; write++) begin
                    core_reset_against_access(1'(write), offset - 25.0, offset, mismatches);
                    total += mismatches;
                end
            end
            $display("core reset windows: 224 accesses, %0d mismatches", total);
            if (total != 0) begin
                fail($sformatf("%0d responses or register values outside the core reset's error windows", total));
            end
            reg_write(REG_CONTROL, 32'd1);
        endtask

        // ------------------------------------------------------------------------
        // Test: fabric_reset
        // ------------------------------------------------------------------------

        static task test_fabric_reset();
            logic [31:0] read_data;
            logic [31:0] control;
            logic error;
            logic aborted;
            logic completed;

            power_up();
            op_gap_percent = 15;
            fill_gap_percent = 15;
            ready_percent = 80;
            load_x();
            for (int block = 0; block < 5; block++) begin
                random_block(block % 2, 1, 24, 0);
            end
            send_op(op_flush());
            wait_cycles(200);
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

            // fabric reset while a write waits for the core side
            completed = 1'b0;
            fork
                begin
                    ahb_access(1'b1, REG_CONTROL, 32'd0, 3'd2, 1'b1, read_data, error, aborted);
                    completed = !aborted;
                end
                begin
                    @(ahb_data_phase);
                    repeat (pick(0, 2)) @(posedge hclk);
                    #0.4;
                    drive.hresetn = 1'b0;
                    drive.ahb_hsel = 1'b1;
                    drive.ahb_haddr = REG_ID;
                    drive.ahb_htrans = 2'b10;
                    drive.ahb_hwrite = 1'b0;
                    drive.ahb_hsize = 3'd2;
                    -> drive_changed;
                end
            join
            $display("write in flight at fabric reset %s", completed ? "completed" : "was cut off");

            // a read held on the bus through the reset is the first access after it
            repeat (6) @(posedge hclk);
            #0.4;
            drive.hresetn = 1'b1;
            -> drive_changed;
            ahb_access(1'b0, REG_ID, '0, 3'd2, 1'b0, read_data, error, aborted);
            if (error || aborted || read_data !== ID_VALUE) begin
                fail($sformatf("first access after fabric reset: error %b aborted %b data %h", error, aborted, read_data));
            end
            reg_read(REG_CONTROL, control);
            if (control !== 32'd0 && control !== 32'd1) begin
                fail($sformatf("CONTROL reads %h after a write cut by fabric reset", control));
            end
            reg_expect(REG_CONTROL, control, 32'hFFFF_FFFF);
            reg_write(REG_CONTROL, 32'd1);
            fabric_reset_first_accesses();
            end_of_test(40000);
        endtask

        // A fabric reset pulse released 0.4 ns after an hclk edge. The last
        // access before it reads ID, so stale read data is told apart.
        static task fabric_reset_pulse();
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            @(posedge hclk);
            #0.4;
            drive.hresetn = 1'b0;
            -> drive_changed;
            repeat (6) @(posedge hclk);
            #0.4;
            drive.hresetn = 1'b1;
            -> drive_changed;
        endtask

        // The first access after the release, its address phase offered from
        // hclk edge offered_edge on. Returns the edge that takes it.
        static task fabric_first_access(input int offered_edge, input logic write, input logic [31:0] value,
                                        output logic [31:0] read_data, output logic error, output int taken_edge);
            logic aborted;
            int edges;

            edges = 0;
            if (offered_edge > 1) begin
                repeat (offered_edge - 1) @(posedge hclk);
                edges = offered_edge - 1;
                #(AHB_DRIVE_NS);
            end
            drive.ahb_hsel = 1'b1;
            drive.ahb_haddr = REG_CONTROL;
            drive.ahb_htrans = 2'b10;
            drive.ahb_hwrite = write;
            drive.ahb_hsize = 3'd2;
            -> drive_changed;
            fork
                ahb_access(write, REG_CONTROL, value, 3'd2, 1'b0, read_data, error, aborted);
                begin
                    do begin
                        @(posedge hclk);
                        edges++;
                    end while (!ahb_hready && edges < 50);
                end
            join
            taken_edge = edges;
            if (aborted) begin
                fail($sformatf("first access after fabric reset, offered at edge %0d, aborted", offered_edge));
            end
        endtask

        // Address phases offered at hclk edges 1 to 3 after hresetn rises are
        // taken at the edge offered.
        static task fabric_reset_first_accesses();
            logic [31:0] control;
            logic [31:0] read_data;
            logic error;
            int taken_edge;
            int expected_edge;

            reg_read(REG_CONTROL, control);
            for (int offered_edge = 1; offered_edge <= 3; offered_edge++) begin
                expected_edge = offered_edge;

                // a write of CONTROL first, read back
                control = control ^ 32'd1;
                fabric_reset_pulse();
                fabric_first_access(offered_edge, 1'b1, control, read_data, error, taken_edge);
                $display("first access after fabric reset, write offered at hclk edge %0d: taken at edge %0d, %s",
                         offered_edge, taken_edge, error ? "ERROR" : "OKAY");
                if (error || taken_edge != expected_edge) begin
                    fail($sformatf("write offered at edge %0d after fabric reset: taken at edge %0d, error %b",
                                   offered_edge, taken_edge, error));
                end
                reg_expect(REG_CONTROL, control, 32'hFFFF_FFFF);

                // a read of CONTROL first
                fabric_reset_pulse();
                fabric_first_access(offered_edge, 1'b0, '0, read_data, error, taken_edge);
                $display("first access after fabric reset, read offered at hclk edge %0d: taken at edge %0d, %s, %h",
                         offered_edge, taken_edge, error ? "ERROR" : "OKAY", read_data);
                if (error || taken_edge != expected_edge || read_data !== control) begin
                    fail($sformatf("read offered at edge %0d after fabric reset: taken at edge %0d, error %b, data %h, CONTROL %h",
                                   offered_edge, taken_edge, error, read_data, control));
                end
            end
            reg_write(REG_CONTROL, 32'd1);
        endtask

        // ------------------------------------------------------------------------
        // Test: fabric_reset_first
        // ------------------------------------------------------------------------

        // A fabric reset of six hclk cycles with the bus idle and CONTROL at 1.
        // The last access before it reads CONTROL, so that stale read data
        // differs from ID. With clock_stopped, hclk stops before hresetn falls
        // and stays stopped after hresetn rises, until start_hclk.
        static task idle_fabric_reset(input logic clock_stopped);
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);
            @(posedge hclk);
            #0.4;
            if (clock_stopped) begin
                hclk_stopped = 1'b1;
                #2.0;
            end
            drive.hresetn = 1'b0;
            -> drive_changed;
            if (clock_stopped) begin
                #15.0;
            end else begin
                repeat (6) @(posedge hclk);
                #0.4;
            end
            drive.hresetn = 1'b1;
            -> drive_changed;
        endtask

        // Lets a stopped hclk run again, its first rising edge a little over
        // one ns from now
        static task start_hclk();
            if (hclk_stopped) begin
                #1.0;
                hclk_stopped = 1'b0;
            end
        endtask

        // An access with its address phase at hclk edge taken_edge after
        // hresetn rose. The bus's other slave is ready, so the address phase
        // completes at that edge whatever this block drives.
        static task fabric_edge_access(input int taken_edge, input logic write, input logic [11:0] address,
                                       input logic [31:0] value, output logic [31:0] read_data, output logic error);
            logic aborted;
            int edges;

            if (taken_edge > 1) begin
                start_hclk();
                repeat (taken_edge - 1) @(posedge hclk);
                #(AHB_DRIVE_NS);
            end
            drive.ahb_hsel = 1'b1;
            drive.ahb_haddr = address;
            drive.ahb_htrans = 2'b10;
            drive.ahb_hwrite = write;
            drive.ahb_hsize = 3'd2;
            -> drive_changed;
            start_hclk();
            edges = 0;
            fork
                ahb_access(write, address, value, 3'd2, 1'b0, read_data, error, aborted);
                begin
                    do begin
                        @(posedge hclk);
                        #(2.0 * AHB_DRIVE_NS);
                        edges = fabric_release_edges;
                    end while (ahb_hsel && edges < 50);
                end
            join
            if (aborted || edges != taken_edge) begin
                fail($sformatf("access to %h offered at hclk edge %0d after fabric reset: taken at edge %0d, aborted %b",
                               address, taken_edge, edges, aborted));
            end
        endtask

        // IDLE transfers that select this block at hclk edges 1 and 2 after
        // hresetn rises, each answered OKAY with no wait state
        static task fabric_idle_phases();
            drive.ahb_hsel = 1'b1;
            drive.ahb_haddr = REG_ID;
            drive.ahb_htrans = 2'b00;
            drive.ahb_hwrite = 1'b0;
            drive.ahb_hsize = 3'd2;
            -> drive_changed;
            start_hclk();
            for (int taken_edge = 1; taken_edge <= 2; taken_edge++) begin
                @(posedge hclk);
                if (taken_edge == 2) begin
                    #(AHB_DRIVE_NS);
                    drive.ahb_hsel = 1'b0;
                    -> drive_changed;
                end
                @(negedge hclk);
                $display("IDLE selected at hclk edge %0d after fabric reset: ahb_hreadyout %b, ahb_hresp %b",
                         fabric_release_edges, ahb_hreadyout, ahb_hresp);
                if (fabric_release_edges != taken_edge || !data_phase_here || ahb_hreadyout !== 1'b1
                    || ahb_hresp !== 1'b0) begin
                    fail($sformatf("IDLE data phase from hclk edge %0d after fabric reset: ahb_hreadyout %b, ahb_hresp %b",
                                   fabric_release_edges, ahb_hreadyout, ahb_hresp));
                end
            end
        endtask

        // On a bus whose other slave is ready when the reset ends: writes of
        // CONTROL at hclk edges 1 to 3 after hresetn rises, reads of ID at
        // edges 1 and 2, and IDLE at edges 1 and 2, with hclk running through
        // the reset and then stopped through it
        static task test_fabric_reset_first();
            logic [31:0] read_data;
            logic [31:0] control;
            logic error;
            string clock;

            for (int stopped = 0; stopped < 2; stopped++) begin
                clock = stopped ? "stopped" : "running";
                for (int taken_edge = 1; taken_edge <= 3; taken_edge++) begin
                    idle_fabric_reset(1'(stopped));
                    fabric_edge_access(taken_edge, 1'b1, REG_CONTROL, 32'd0, read_data, error);
                    reg_read(REG_CONTROL, control);
                    $display("fabric reset, hclk %s: write of 0 to CONTROL at edge %0d: %s, CONTROL reads %h", clock,
                             taken_edge, error ? "ERROR" : "OKAY", control);
                    if (error || control !== 32'd0) begin
                        fail($sformatf("write of CONTROL at hclk edge %0d after fabric reset (hclk %s): error %b, reads %h",
                                       taken_edge, clock, error, control));
                    end
                    reg_write(REG_CONTROL, 32'd1);
                end
                for (int taken_edge = 1; taken_edge <= 2; taken_edge++) begin
                    idle_fabric_reset(1'(stopped));
                    fabric_edge_access(taken_edge, 1'b0, REG_ID, '0, read_data, error);
                    $display("fabric reset, hclk %s: read of ID at edge %0d: %s, data %h", clock, taken_edge,
                             error ? "ERROR" : "OKAY", read_data);
                    if (error || read_data !== ID_VALUE) begin
                        fail($sformatf("read of ID at hclk edge %0d after fabric reset (hclk %s): error %b, data %h",
                                       taken_edge, clock, error, read_data));
                    end
                end
                idle_fabric_reset(1'(stopped));
                fabric_idle_phases();
                reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            end
            end_of_test(4000);
        endtask

        // ------------------------------------------------------------------------
        // Test: regs
        // ------------------------------------------------------------------------

        static task read_counters(output longint values [6]);
            logic [31:0] value;
            for (int index = 0; index < 6; index++) begin
                reg_read(REG_ACTIVE_CYCLES + 12'(4 * index), value);
                values[index] = value;
            end
        endtask

        static task test_regs();
            logic [31:0] value;
            logic [31:0] first_data;
            logic [31:0] second_data;
            longint counters [6];
            longint stalls_before;
            longint beats_before;
            longint partial_before;
            longint first_op;
            longint span;

            power_up();

            // reset values
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);
            reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF);
            read_counters(counters);
            for (int index = 0; index < 6; index++) begin
                if (counters[index] != 0) begin
                    fail($sformatf("counter at %h is %0d after reset", REG_ACTIVE_CYCLES + 12'(4 * index), counters[index]));
                end
            end

            // read-only and empty addresses
            reg_write(REG_ID, 32'hFFFF_FFFF);
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            reg_write(REG_ROWS, 32'h1234_5678);
            reg_expect(REG_ROWS, 32'd0, 32'hFFFF_FFFF);
            reg_write(12'h00C, 32'hFFFF_FFFF);
            reg_expect(12'h00C, 32'd0, 32'hFFFF_FFFF);
            reg_expect(12'h028, 32'd0, 32'hFFFF_FFFF);
            reg_expect(12'hFFC, 32'd0, 32'hFFFF_FFFF);
            reg_write(REG_STATUS, 32'hFFFF_FFFF);
            reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFF);

            // sizes other than a word
            reg_expect_error(1'b0, REG_ID, '0, 3'd0, "byte read");
            reg_expect_error(1'b0, REG_ID, '0, 3'd1, "halfword read");
            reg_expect_error(1'b0, REG_ID, '0, 3'd3, "doubleword read");
            reg_expect_error(1'b1, REG_CONTROL, 32'd0, 3'd0, "byte write");
            reg_expect_error(1'b1, REG_CONTROL, 32'd0, 3'd1, "halfword write");
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);

            // back-to-back transfers: each read returns its own register
            reg_back_to_back(1'b0, REG_ID, '0, REG_CONTROL, first_data, second_data);
            if (first_data !== ID_VALUE || second_data !== 32'd1) begin
                fail($sformatf("ID then CONTROL back to back read %h and %h", first_data, second_data));
            end
            reg_back_to_back(1'b1, REG_CONTROL, 32'd0, REG_CONTROL, first_data, second_data);
            if (second_data !== 32'd0) begin
                fail($sformatf("CONTROL read back to back after a write of 0 gave %h", second_data));
            end
            reg_back_to_back(1'b1, REG_CONTROL, 32'd1, REG_ID, first_data, second_data);
            if (second_data !== ID_VALUE) begin
                fail($sformatf("ID read back to back after a CONTROL write gave %h", second_data));
            end
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);

            // operation errors are taken and dropped
            junk_enable = 1'b1;
            send_op({4'd0, 92'd0});
            send_op({4'd6, 92'd0});
            send_op({4'd7, 92'(next_random(random_test))});
            for (int code = 12; code < 16; code++) begin
                send_op({4'(code), 92'd0});
            end
            send_op({OP_LOAD_CNT, 92'd0});
            send_op({OP_LOAD_CNT, 92'd33});
            send_op({OP_LOAD_PAIR, 92'h1_0000});
            send_op({OP_LOAD_PAIR, 92'd257});
            send_op({OP_COMPUTE, 92'd0});
            send_op({OP_COMPUTE, 92'h1_0021});
            load_x();
            random_block(0, 1, 8, 0);
            send_op(op_flush());
            wait_done(10000, "operation errors");
            check_flags();
            reg_write(REG_STATUS, STATUS_FILL_ERR | STATUS_BUSY | STATUS_PARTIAL);
            model.clear_partial();
            check_flags();
            reg_write(REG_STATUS, STATUS_OP_ERR);
            model.clear_flags(1'b0, 1'b1);
            check_flags();

            // counters over traffic with gaps, from a clear
            reg_write(REG_CONTROL, 32'd3);
            reg_expect(REG_CONTROL, 32'd1, 32'hFFFF_FFFF);
            read_counters(counters);
            for (int index = 0; index < 6; index++) begin
                if (counters[index] != 0) begin
                    fail($sformatf("counter at %h is %0d after COUNT_CLEAR", REG_ACTIVE_CYCLES + 12'(4 * index),
                                   counters[index]));
                end
            end
            model.entries_retired = 0;
            model.rows_produced = 0;
            stalls_before = stall_cycles;
            beats_before = beats_received;
            partial_before = partial_beats;
            op_gap_percent = 20;
            fill_gap_percent = 20;
            ready_percent = 60;
            for (int block = 0; block < 3; block++) begin
                random_block(block % 2, 1, 16, 15);
            end
            send_op(op_seti(3, 32'h3F80_0000));
            send_op(op_store(3, 77));
            send_op(op_flush());
            wait_done(20000, "counted traffic");
            wait_cycles(20);
            read_counters(counters);
            if (counters[1] != model.entries_retired) begin
                fail($sformatf("ENTRIES_RETIRED %0d, expected %0d", counters[1], model.entries_retired));
            end
            if (counters[2] != model.rows_produced) begin
                fail($sformatf("ROWS %0d, expected %0d", counters[2], model.rows_produced));
            end
            if (counters[3] != beats_received - beats_before) begin
                fail($sformatf("LINES_DRAINED %0d, %0d beats received", counters[3], beats_received - beats_before));
            end
            if (counters[4] != partial_beats - partial_before) begin
                fail($sformatf("PARTIAL_EVICTIONS %0d, %0d partial beats received", counters[4],
                               partial_beats - partial_before));
            end
            if (counters[5] != stall_cycles - stalls_before) begin
                fail($sformatf("STALL_CYCLES %0d, %0d stall cycles seen", counters[5], stall_cycles - stalls_before));
            end
            if (counters[0] == 0 || counters[0] > cycle) begin
                fail($sformatf("ACTIVE_CYCLES %0d out of range", counters[0]));
            end

            // ACTIVE_CYCLES over one block without gaps, BUSY while it runs
            op_gap_percent = 0;
            fill_gap_percent = 0;
            ready_percent = 100;
            reg_write(REG_CONTROL, 32'd3);
            op_accept_log.delete();
            op_log_enable = 1'b1;
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, 500, 256);
            end
            block_send(1);
            send_op(op_flush());
            reg_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
            wait_done(20000, "busy block");
            op_log_enable = 1'b0;
            first_op = op_accept_log[0];
            span = tlast_cycle - first_op + 1;
            wait_cycles(20);
            reg_read(REG_ACTIVE_CYCLES, value);
            $display("ACTIVE_CYCLES %0d for a busy span of %0d cycles", value, span);
            if (longint'(value) < span - 4 || longint'(value) > span + 4) begin
                fail($sformatf("ACTIVE_CYCLES %0d for a busy span of %0d cycles", value, span));
            end

            // nothing counts with COUNT_EN low
            reg_write(REG_CONTROL, 32'd0);
            read_counters(counters);
            random_block(0, 1, 8, 0);
            send_op(op_flush());
            wait_done(10000, "uncounted block");
            for (int index = 0; index < 6; index++) begin
                reg_read(REG_ACTIVE_CYCLES + 12'(4 * index), value);
                if (longint'(value) != counters[index]) begin
                    fail($sformatf("counter at %h moved from %0d to %0d with COUNT_EN low",
                                   REG_ACTIVE_CYCLES + 12'(4 * index), counters[index], value));
                end
            end
            reg_write(REG_CONTROL, 32'd1);
            end_of_test(10000);
        endtask

        // ------------------------------------------------------------------------
        // Test: random
        // ------------------------------------------------------------------------

        static task test_random();
            int bank_index;
            int choice;

            power_up();
            junk_enable = 1'b1;
            op_gap_percent = pick(0, 40);
            fill_gap_percent = pick(0, 40);
            ready_percent = pick(30, 100);
            $display("gaps %0d%% and %0d%%, res_tready %0d%%", op_gap_percent, fill_gap_percent, ready_percent);

            for (int index = 0; index < max_rows; index++) begin
                send_op(op_seti(index, random_value()));
            end
            load_x();
            bank_index = 0;
            for (int step = 0; step < 16; step++) begin
                choice = pick(0, 9);
                if (choice < 5) begin
                    random_block(bank_index, 1, pick(1, 32), pick(0, 20));
                    bank_index = 1 - bank_index;
                end else if (choice == 5) begin
                    load_x();
                end else if (choice == 6) begin
                    for (int n = 0; n < 6; n++) begin
                        send_op(op_madd(pick(0, 31), pick(0, 31), pick(0, 31), pick(0, 31)));
                        send_op(op_loadx(pick(0, 31), pick(0, 255)));
                        send_op(op_store(pick(0, 31), pick(0, 40)));
                    end
                end else if (choice == 7) begin
                    send_op(op_flush());
                end else if (choice == 8) begin
                    send_op({4'(pick(12, 15)), 92'd0});
                end else begin
                    for (int lane = 0; lane < lanes; lane++) begin
                        lane_line[lane] = pick(0, 3);
                    end
                end
            end
            send_op(op_flush());
            end_of_test(80000);
        endtask

        // ------------------------------------------------------------------------
        // Test: count_queue
        // ------------------------------------------------------------------------

        static logic [63:0] held_pairs [2][LANES][256];
        static int held_entries [2];

        // Counts of the block under construction, padded to rows
        static function void send_counts(input int rows);
            logic [511:0] beat;
            send_op(op_load_cnt(rows));
            for (int j = 0; j < rows; j++) begin
                for (int lane = 0; lane < lanes; lane++) begin
                    beat[32 * lane +: 32] = 32'd511;
                    if (j < block_rows[lane]) begin
                        beat[32 * lane +: 28] = block_count[lane][j];
                    end
                end
                send_beat(beat, j == rows - 1, BEAT_COUNT);
            end
        endfunction

        static function void hold_pairs(input int slot);
            held_entries[slot] = 1;
            for (int lane = 0; lane < lanes; lane++) begin
                for (int i = 0; i < block_entries[lane]; i++) begin
                    held_pairs[slot][lane][i] = block_pairs[lane][i];
                end
                if (block_entries[lane] > held_entries[slot]) begin
                    held_entries[slot] = block_entries[lane];
                end
            end
        endfunction

        static function void send_held_pairs(input int slot, input int bank_index);
            logic [511:0] beat;
            send_op(op_load_pair(bank_index, held_entries[slot]));
            for (int i = 0; i < held_entries[slot]; i++) begin
                for (int half = 0; half < 2; half++) begin
                    for (int m = 0; m < lanes / 2; m++) begin
                        beat[64 * m +: 64] = held_pairs[slot][8 * half + m][i];
                    end
                    send_beat(beat, i == held_entries[slot] - 1 && half == 1, BEAT_PAIR);
                end
            end
        endfunction

        // Counts of a block of 32 short rows in every lane, pairs held back
        static function void counts_ahead(input int slot);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 32; j++) begin
                    block_row(lane, lane_line[lane], pick(1, 6));
                    lane_line[lane]++;
                end
            end
            hold_pairs(slot);
            send_counts(32);
        endfunction

        static task test_count_queue();
            op_gap_percent = 10;
            fill_gap_percent = 10;
            ready_percent = 90;
            load_x();

            // 65 counts ahead of the first COMPUTE
            counts_ahead(0);
            counts_ahead(1);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, lane_line[lane], 1);
            end
            send_counts(1);
            send_held_pairs(0, 0);
            send_op(op_compute(0, 32));
            send_held_pairs(1, 1);
            send_op(op_compute(1, 32));
            send_op(op_flush());
            wait_done(20000, "count queue overrun");
            if (!model.count_error) begin
                fail("the overrunning LOAD_CNT is not an error in the model");
            end
            check_flags();
            reg_write(REG_STATUS, STATUS_COUNT_ERR);
            model.clear_count_error();
            check_flags();

            // exactly 64 counts held at every LOAD_CNT
            counts_ahead(0);
            counts_ahead(1);
            send_held_pairs(0, 0);
            send_op(op_compute(0, 32));
            counts_ahead(0);
            send_held_pairs(1, 1);
            send_op(op_compute(1, 32));
            send_held_pairs(0, 0);
            send_op(op_compute(0, 32));
            send_op(op_flush());
            end_of_test(30000);
        endtask

        // ------------------------------------------------------------------------
        // Test: count_room
        // ------------------------------------------------------------------------

        // Counts of a block of 32 rows per lane, eight entries each in the slow
        // lane and one in the others, pairs held back
        static function void slow_lane_counts(input int slot, input int slow);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 32; j++) begin
                    block_row(lane, lane_line[lane], lane == slow ? 8 : 1);
                    lane_line[lane]++;
                end
            end
            hold_pairs(slot);
            send_counts(32);
        endfunction

        // The slow lane's queue is full when the third LOAD_CNT arrives, and the
        // other lanes have room, so that lane alone lets each count beat in as it
        // frees an entry. Every lane takes that place once.
        static task test_count_room();
            op_gap_percent = 0;
            fill_gap_percent = 0;
            ready_percent = 100;
            load_x();
            for (int slow = 0; slow < lanes; slow++) begin
                slow_lane_counts(0, slow);
                slow_lane_counts(1, slow);
                send_held_pairs(0, 0);
                send_op(op_compute(0, 32));
                slow_lane_counts(0, slow);
                send_held_pairs(1, 1);
                send_op(op_compute(1, 32));
                send_held_pairs(0, 0);
                send_op(op_compute(0, 32));
            end
            send_op(op_flush());
            end_of_test(80000);
        endtask

        // ------------------------------------------------------------------------
        // Test: ahb_rules
        // ------------------------------------------------------------------------

        static task test_ahb_rules();
            logic [31:0] control;

            reg_read(REG_CONTROL, control);
            for (int offset = 1; offset < 4; offset++) begin
                reg_expect_error(1'b1, REG_CONTROL + 12'(offset), ~control, 3'd2, "unaligned write");
                reg_expect_error(1'b0, REG_ID + 12'(offset), '0, 3'd2, "unaligned read");
            end
            reg_expect_error(1'b1, REG_CONTROL, ~control, 3'd1, "halfword write");
            reg_expect_error(1'b1, REG_CONTROL, ~control, 3'd0, "byte write");
            reg_expect(REG_CONTROL, control, 32'hFFFF_FFFF);
            reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

            $display("AHB wait states at most %0d, limit %0d", ahb_waits_most, AHB_WAIT_LIMIT);
            if (ahb_waits_most == 0) begin
                fail("no AHB wait state seen");
            end
        endtask

        // ------------------------------------------------------------------------
        // Test: allocation order
        // ------------------------------------------------------------------------

        // An older partial line and a younger full one, both left for FLUSH.
        // The lane without a word in the older line has a 32-entry row in the
        // younger, so the older line is allocated some 30 cycles first. In
        // revision B a zero count writes a word, so that lane takes a padding
        // count instead.
        static task test_allocation_order();
            int empty_lane;
            int base;
            int bank_index;

            bank_index = 0;
            for (int step = 0; step < 3; step++) begin
                empty_lane = step == 0 ? 15 : (step == 1 ? 0 : 7);
                base = 5000 + 2 * step;
                block_begin();
                for (int lane = 0; lane < lanes; lane++) begin
                    block_row(lane, base, lane == empty_lane ? (REVISION_B ? 300 : 0) : 1);
                    block_row(lane, base + 1, lane == empty_lane ? 32 : 1);
                end
                order_lines.push_back(19'(base));
                order_lanes.push_back(~(16'd1 << empty_lane));
                order_lines.push_back(19'(base + 1));
                order_lanes.push_back(16'hFFFF);
                block_send(bank_index);
                bank_index = 1 - bank_index;
                send_op(op_flush());
            end
            end_of_test(20000);
            if (order_lines.size() != 0) begin
                fail($sformatf("%0d beats of the allocation-order case never arrived", order_lines.size()));
            end
        endtask

        // ------------------------------------------------------------------------
        // Revision B: zero counts
        // ------------------------------------------------------------------------

        static int revision_b_bank;

        static function void send_next_block();
            block_send(revision_b_bank);
            revision_b_bank = 1 - revision_b_bank;
        endfunction

        static task test_zero_rows();
            int run_length;
            int offset;
            longint rows_before;
            longint entries_before;
            longint zero_span;
            longint one_span;

            load_x();
            reg_write(REG_CONTROL, 32'd3);
            rows_before = model.rows_produced;
            entries_before = model.entries_retired;

            // a zero at every position, lane k at row k of 16, then at rows k and k + 16 of 32
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 16; j++) begin
                    block_row(lane, 1000 + j, j == lane ? 0 : pick(1, 8));
                end
            end
            send_next_block();
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 32; j++) begin
                    block_row(lane, 1100 + j, j % 16 == lane ? 0 : pick(1, 7));
                end
            end
            send_next_block();
            send_op(op_flush());

            // runs of two to five zeros between one-entry and longer rows
            block_begin();
            for (int lane = 0; lane < lanes - 1; lane++) begin
                run_length = 2 + lane % 4;
                offset = lane % 3;
                for (int j = 0; j < 32; j++) begin
                    block_row(lane, 1200 + j, ((j + offset) / run_length) % 2 == 1 ? 0 : (lane % 2 == 0 ? 1 : pick(1, 3)));
                end
            end
            for (int j = 0; j < 32; j++) begin
                block_row(lanes - 1, 1200 + j, 0);
            end
            send_next_block();

            // blocks of zero counts alone, and zeros before padding
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                block_row(lane, 1300, 0);
            end
            send_next_block();
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j <= lane % 4; j++) begin
                    block_row(lane, 1310 + j, j % 2 == 0 ? 0 : 2);
                end
            end
            send_next_block();
            send_op(op_flush());
            wait_done(20000, "zero counts");
            reg_expect(REG_ROWS, 32'(model.rows_produced - rows_before), 32'hFFFF_FFFF);
            reg_expect(REG_ENTRIES_RETIRED, 32'(model.entries_retired - entries_before), 32'hFFFF_FFFF);

            // A resident block of zero counts must not take longer than one of
            // one-entry rows, which issue one a cycle.
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 32; j++) begin
                    block_row(lane, 1400 + j, 0);
                end
            end
            void'(block_fill(0));
            wait_fill(4000, "zero-count block");
            timed_compute(32, 0, zero_span);
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 32; j++) begin
                    block_row(lane, 1500 + j, 1);
                end
            end
            void'(block_fill(0));
            wait_fill(4000, "one-entry block");
            timed_compute(32, 0, one_span);
            $display("32 rows of zero counts in %0d cycles, of one entry in %0d", zero_span, one_span);
            if (zero_span > one_span + 2) begin
                fail($sformatf("32 zero-count rows take %0d cycles, one-entry rows %0d", zero_span, one_span));
            end
            end_of_test(20000);
        endtask

        // ------------------------------------------------------------------------
        // Revision B: partial-eviction flag
        // ------------------------------------------------------------------------

        static task expect_partial(input logic expected, input string what);
            logic [31:0] value;
            reg_read(REG_STATUS, value);
            if (value[10] !== expected) begin
                fail($sformatf("%s: STATUS bit 10 reads %b, expected %b", what, value[10], expected));
            end
            if (model.partial_flag !== expected) begin
                fail($sformatf("%s: the model's flag is %b, expected %b", what, model.partial_flag, expected));
            end
        endtask

        static task clear_partial();
            reg_write(REG_STATUS, STATUS_PARTIAL);
            model.clear_partial();
        endtask

        // Waits for the given number of partial beats beyond beats_before, or fails after 4000 cycles
        static task wait_partial(input longint beats_before, input int count, input string what);
            longint start;
            start = cycle;
            while (partial_beats < beats_before + count && cycle - start < 4000) begin
                @(posedge core_clk);
            end
            wait_cycles(40);
            if (partial_beats != beats_before + count) begin
                fail($sformatf("%s: %0d partial beats, %0d expected", what, partial_beats - beats_before, count));
            end
        endtask

        static task test_partial_causes();
            longint beats_before;

            load_x();
            clear_partial();
            expect_partial(1'b0, "after its clear");

            // full lines only, some with zero counts, then STORE lines and an empty FLUSH
            beats_before = partial_beats;
            block_begin();
            for (int lane = 0; lane < lanes; lane++) begin
                for (int j = 0; j < 8; j++) begin
                    block_row(lane, 1600 + j, j == lane % 8 ? 0 : 1 + j % 4);
                end
            end
            send_next_block();
            send_op(op_flush());
            send_op(op_seti(2, 32'h3F80_0000));
            send_op(op_store(2, 1610));
            send_op(op_store(2, 1610));
            send_op(op_flush());
            send_op(op_flush());
            wait_done(20000, "full lines");
            if (partial_beats != beats_before) begin
                fail($sformatf("full lines: %0d partial beats", partial_beats - beats_before));
            end
            expect_partial(1'b0, "full lines only");

            // full buffer: lane 0 alone needs a ninth line
            beats_before = partial_beats;
            block_begin();
            for (int j = 0; j < 9; j++) begin
                block_row(0, 1700 + j, 1);
            end
            send_next_block();
            wait_partial(beats_before, 1, "full buffer");
            expect_partial(1'b1, "full buffer");
            reg_write(REG_CONTROL, 32'd3);
            expect_partial(1'b1, "after COUNT_CLEAR");
            clear_partial();
            expect_partial(1'b0, "lines held after the clear");

            // own word already valid: lane 0 writes line 1701 again, its oldest
            beats_before = partial_beats;
            block_begin();
            block_row(0, 1701, 2);
            send_next_block();
            wait_partial(beats_before, 1, "own word valid");
            expect_partial(1'b1, "own word already valid");
            clear_partial();
            expect_partial(1'b0, "own word, after the clear");

            // FLUSH of the eight lines held, with counting off
            reg_write(REG_CONTROL, 32'd0);
            beats_before = partial_beats;
            send_op(op_flush());
            wait_done(4000, "FLUSH of partial lines");
            if (partial_beats != beats_before + 8) begin
                fail($sformatf("FLUSH: %0d partial beats, 8 expected", partial_beats - beats_before));
            end
            expect_partial(1'b1, "FLUSH with counting off");
            reg_expect(REG_PARTIAL_EVICTIONS, 32'd1, 32'hFFFF_FFFF);
            reg_write(REG_CONTROL, 32'd1);
            clear_partial();
            end_of_test(4000);
        endtask

        // Waits for a core_clk edge at the given phase of hclk, taken from the
        // first call, so that a register write started there reaches the core
        // in the same cycle each time.
        static task align_to_hclk(inout realtime phase_ns);
            realtime phase;
            int edges;
            edges = 0;
            forever begin
                @(posedge core_clk);
                phase = $realtime - hclk_rise_ns;
                if (phase_ns < 0.0) begin
                    phase_ns = phase;
                    break;
                end
                if (phase > phase_ns - 0.0005 && phase < phase_ns + 0.0005) begin
                    break;
                end
                edges++;
                if (edges > 5000) begin
                    fail("no core_clk edge at the hclk phase of the first trial");
                    break;
                end
            end
        endtask

        // One line held with lane 0's word, then a FLUSH offered delay cycles
        // after the aligned edge and a register write started 16 cycles after it
        static task eviction_against_write(input logic [11:0] address, input logic [31:0] value, input int delay,
                                           inout realtime phase_ns);
            block_begin();
            block_row(0, 1800, 1);
            send_next_block();
            wait_done(4000, "held line");
            wait_cycles(40);
            align_to_hclk(phase_ns);
            fork
                begin
                    wait_cycles(16);
                    reg_write(address, value);
                end
                begin
                    wait_cycles(delay);
                    send_op(op_flush());
                end
            join
            wait_done(4000, "eviction against a write");
        endtask

        // A clear in the same cycle as a new partial eviction. The cycle is
        // not seen at the ports, so it is found with COUNT_CLEAR, which takes
        // the same path and loses to an event that meets it: PARTIAL_EVICTIONS
        // reads 1 only for a FLUSH offered after the meeting delay. STATUS bit
        // 10 must read 1 from the meeting delay on.
        static task test_partial_clear();
            localparam int DELAYS = 40;
            realtime phase_ns;
            logic [31:0] value;
            logic counted [DELAYS];
            logic flagged [DELAYS];
            int meeting;
            string order;

            op_gap_percent = 0;
            fill_gap_percent = 0;
            ready_percent = 100;
            load_x();
            phase_ns = -1.0;
            meeting = -1;

            for (int delay = 0; delay < DELAYS; delay++) begin
                reg_write(REG_CONTROL, 32'd3);
                eviction_against_write(REG_CONTROL, 32'd3, delay, phase_ns);
                reg_read(REG_PARTIAL_EVICTIONS, value);
                if (value > 1) begin
                    fail($sformatf("clear against eviction: PARTIAL_EVICTIONS reads %0d", value));
                end
                counted[delay] = value[0];
                if (delay > 0 && counted[delay - 1] && !counted[delay]) begin
                    fail($sformatf("clear against eviction: counter reads 1 at delay %0d and 0 at %0d", delay - 1,
                                   delay));
                end
                if (delay > 0 && meeting < 0 && counted[delay]) begin
                    meeting = delay - 1;
                end
                clear_partial();
            end
            if (meeting < 2 || meeting > DELAYS - 4) begin
                fail($sformatf("clear against eviction: no meeting cycle found (%0d)", meeting));
                return;
            end

            for (int delay = meeting - 2; delay <= meeting + 2; delay++) begin
                eviction_against_write(REG_STATUS, STATUS_PARTIAL, delay, phase_ns);
                reg_read(REG_STATUS, value);
                flagged[delay] = value[10];
                $display("delay %0d: PARTIAL_EVICTIONS after COUNT_CLEAR %b, STATUS bit 10 after its clear %b", delay,
                         counted[delay], flagged[delay]);
                if (flagged[delay] !== (delay >= meeting)) begin
                    if (delay == meeting) begin
                        order = "in the same cycle as";
                    end else if (delay < meeting) begin
                        order = "after";
                    end else begin
                        order = "before";
                    end
                    fail($sformatf("clear %s an eviction: STATUS bit 10 reads %b", order, value[10]));
                end
                clear_partial();
            end
            end_of_test(4000);
        endtask

        // ------------------------------------------------------------------------
        // Revision B: each reset alone with the flag set
        // ------------------------------------------------------------------------

        static task set_partial();
            block_begin();
            block_row(0, 1900, 1);
            send_next_block();
            send_op(op_flush());
            wait_done(4000, "partial line for the flag");
            expect_partial(1'b1, "partial line before the reset");
        endtask

        // The fabric reset leaves the flag, and the core reset clears it
        static task test_flag_fabric_reset();
            load_x();
            set_partial();
            fabric_reset_pulse();
            expect_partial(1'b1, "after a fabric reset alone");
            check_flags();
            clear_partial();
            expect_partial(1'b0, "cleared after a fabric reset");
            end_of_test(4000);
        endtask

        static task test_flag_core_reset();
            load_x();
            set_partial();
            @(posedge core_clk);
            #(core_period_ns / 3.0);
            drive.core_rst_n = 1'b0;
            -> drive_changed;
            core_traffic_lost();
            wait_cycles(6);
            @(posedge core_clk);
            #(core_period_ns / 3.0);
            drive.core_rst_n = 1'b1;
            -> drive_changed;
            first_core_access();
            expect_partial(1'b0, "after a core reset alone");
            check_flags();

            // the flag works again after the reset
            load_x();
            set_partial();
            clear_partial();
            end_of_test(4000);
        endtask

    endclass

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    initial begin
        lanes = LANES;
        beat_words = 16;
        max_rows = 32;
        errors = 0;
        first_error = "";
        junk_enable = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_test = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        random_op = 32'h7F4A_7C15 ^ (seed * 32'hC2B2_AE35);
        random_fill = 32'h2545_F491 ^ (seed * 32'h27D4_EB2F);
        random_sink = 32'h6A09_E667 ^ (seed * 32'h1656_67B1);
        for (int lane = 0; lane < lanes; lane++) begin
            lane_line[lane] = 0;
        end
        $timeformat(-9, 1, " ns", 0);
        $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);

        case (test_name)
            "workload": bench_tests::test_workload();
            "fp": bench_tests::test_fp();
            "wbuf": begin
                bench_tests::test_wbuf();
                bench_tests::test_allocation_order();
                if (REVISION_B) begin
                    bench_tests::test_partial_causes();
                end
            end
            "flush": begin
                bench_tests::test_flush();
                if (REVISION_B) begin
                    bench_tests::test_zero_rows();
                end
            end
            "backpressure": bench_tests::test_backpressure();
            "skew": bench_tests::test_skew();
            "fill_err": begin
                bench_tests::test_fill_err();
                bench_tests::test_count_queue();
                bench_tests::test_count_room();
            end
            "count_queue": begin
                bench_tests::power_up();
                bench_tests::test_count_queue();
            end
            "count_room": begin
                bench_tests::power_up();
                bench_tests::test_count_room();
            end
            "core_reset": begin
                bench_tests::test_core_reset();
                if (REVISION_B) begin
                    bench_tests::test_flag_core_reset();
                end
            end
            "fabric_reset": begin
                bench_tests::test_fabric_reset();
                bench_tests::test_fabric_reset_first();
                if (REVISION_B) begin
                    bench_tests::test_flag_fabric_reset();
                end
            end
            "fabric_reset_first": begin
                bench_tests::power_up();
                bench_tests::test_fabric_reset_first();
            end
            "regs": begin
                bench_tests::test_regs();
                bench_tests::test_ahb_rules();
                if (REVISION_B) begin
                    bench_tests::test_partial_clear();
                end
            end
            "random": bench_tests::test_random();

            // revision B alone, each also part of a run above
            "zero_rows", "partial_causes", "partial_clear", "flag_core_reset", "flag_fabric_reset": begin
                if (!REVISION_B) begin
                    fail($sformatf("test %s needs the REVISION_B define", test_name));
                end else begin
                    bench_tests::power_up();
                    case (test_name)
                        "zero_rows": bench_tests::test_zero_rows();
                        "partial_causes": bench_tests::test_partial_causes();
                        "partial_clear": bench_tests::test_partial_clear();
                        "flag_core_reset": bench_tests::test_flag_core_reset();
                        default: bench_tests::test_flag_fabric_reset();
                    endcase
                end
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        bench_tests::finish();
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        longint limit_ns;
        if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
            limit_ns = 400000;
        end
        #(limit_ns * 1.0);
        fail($sformatf("watchdog after %0d ns", limit_ns));
        bench_tests::dump_state();
        bench_tests::finish();
    end

endmodule
