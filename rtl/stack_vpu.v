// ============================================================================
// stack_vpu.v : Stack-VPU top with four lane groups and shared logic
// ============================================================================

module stack_vpu (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         op_valid,
    output wire         op_ready,
    input  wire [95:0]  op_data,

    input  wire         fill_tvalid,
    output wire         fill_tready,
    input  wire [511:0] fill_tdata,
    input  wire         fill_tlast,

    output wire         res_tvalid,
    input  wire         res_tready,
    output wire [511:0] res_tdata,
    output wire [63:0]  res_tkeep,
    output wire [18:0]  res_tuser,
    output wire         res_tlast,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    localparam LANES_PER_GROUP = 4;
    localparam LANES           = 16;

    // ========================================================================
    // Resets
    // ========================================================================
    wire core_rst_sync_n;
    wire hrst_sync_n;
    // The AHB slave clears its request with this reset and holds its state
    // idle with it, so it is used both ways.
    // verilator lint_off SYNCASYNCNET
    wire hrst_release_n;
    // verilator lint_on SYNCASYNCNET
    wire hs_rst_n;
    wire core_hrst_sync_n;

    reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_sync_n)
    );

    reset_sync u_hrst_sync (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .scan_mode (scan_mode),
        .rst_out_n (hrst_sync_n)
    );

    // The AHB slave leaves reset at the first hclk edge after hresetn rises,
    // so that an address phase at that edge is taken. The bus releases
    // hresetn synchronously to hclk.
    reset_release u_hrst_release (
        .clk       (hclk),
        .rst_in_n  (hresetn),
        .scan_mode (scan_mode),
        .rst_out_n (hrst_release_n)
    );

    reset_sync u_hs_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (hresetn),
        .scan_mode (scan_mode),
        .rst_out_n (hs_rst_n)
    );

    // core reset on hclk, for the AHB slave
    reset_sync u_core_hrst_sync (
        .clk       (hclk),
        .rst_in_n  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_hrst_sync_n)
    );

    // ========================================================================
    // Operation input
    // ========================================================================
    wire        op_ready_reg;
    wire [3:0]  group_op_free;
    wire [3:0]  group_op_busy;
    wire [3:0]  ann_free;
    wire        lane_op_valid;
    wire [95:0] lane_op_data;
    wire        ann_valid;
    wire [1:0]  ann_kind;
    wire        ann_bank;
    wire [8:0]  ann_last;
    wire        op_err;
    wire        count_err;
    wire        op_stall;
    wire        op_busy;

    op_input u_op (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .op_valid   (op_valid),
        .op_ready   (op_ready_reg),
        .op_data    (op_data),
        .op_free    (group_op_free),
        .ann_free   (ann_free),
        .lane_valid (lane_op_valid),
        .lane_data  (lane_op_data),
        .ann_valid  (ann_valid),
        .ann_kind   (ann_kind),
        .ann_bank   (ann_bank),
        .ann_last   (ann_last),
        .op_err     (op_err),
        .count_err  (count_err),
        .op_stall   (op_stall),
        .busy       (op_busy)
    );

    // Port readies fall with the raw reset, ahead of the synchronizer.
    assign op_ready = op_ready_reg & core_rst_n;

    // ========================================================================
    // Fill distribution
    // ========================================================================
    wire                 fill_ready_reg;
    wire [3:0]           pair_valid;
    wire                 pair_bank;
    wire [7:0]           pair_addr;
    wire [511:0]         pair_data;
    wire                 count_valid;
    wire [28*LANES-1:0]  count_data;
    wire                 x_valid;
    wire [7:0]           x_addr;
    wire [31:0]          x_data;
    wire                 x_done;
    wire [1:0]           bank_done;
    wire [LANES-1:0]     lane_x_wait;
    wire [2*LANES-1:0]   lane_bank_release;
    wire [LANES-1:0]     lane_count_credit;
    wire [LANES-1:0]     lane_count_free;
    wire                 fill_err;
    wire                 fill_stall;
    wire                 fill_busy;

    fill_dist u_fill (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .fill_tvalid  (fill_tvalid),
        .fill_tready  (fill_ready_reg),
        .fill_tdata   (fill_tdata),
        .fill_tlast   (fill_tlast),
        .ann_valid    (ann_valid),
        .ann_kind     (ann_kind),
        .ann_bank     (ann_bank),
        .ann_last     (ann_last),
        .ann_free     (ann_free),
        .pair_valid   (pair_valid),
        .pair_bank    (pair_bank),
        .pair_addr    (pair_addr),
        .pair_data    (pair_data),
        .count_valid  (count_valid),
        .count_data   (count_data),
        .x_valid      (x_valid),
        .x_addr       (x_addr),
        .x_data       (x_data),
        .x_done       (x_done),
        .bank_done    (bank_done),
        .x_wait       (lane_x_wait),
        .bank_release (lane_bank_release),
        .count_credit (lane_count_credit),
        .count_free   (lane_count_free),
        .fill_err     (fill_err),
        .fill_stall   (fill_stall),
        .busy         (fill_busy)
    );

    assign fill_tready = fill_ready_reg & core_rst_n;

    // ========================================================================
    // Lane groups
    // ========================================================================
    wire [LANES-1:0]    lane_retire;
    wire [LANES-1:0]    lane_row;
    wire [LANES-1:0]    req_valid;
    wire [19*LANES-1:0] req_line;
    wire [LANES-1:0]    grant_valid;
    wire [3*LANES-1:0]  grant_slot;
    wire                evict_valid;
    wire [2:0]          evict_slot;
    wire [32*LANES-1:0] evict_data;
    wire [LANES-1:0]    flush_idle;
    wire                flush_done;
    wire [35:0]         group_scan;
    wire [26:0]         lockup_scan;

    lane_group u_group0 (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .core_rst_n        (core_rst_sync_n),
        .op_valid          (lane_op_valid),
        .op_data           (lane_op_data),
        .op_free           (group_op_free[0]),
        .op_flush_done     (flush_done),
        .op_busy           (group_op_busy[0]),
        .op_retire         (lane_retire[3:0]),
        .op_row            (lane_row[3:0]),
        .fill_x_valid      (x_valid),
        .fill_x_addr       (x_addr),
        .fill_x_data       (x_data),
        .fill_x_done       (x_done),
        .fill_x_wait       (lane_x_wait[3:0]),
        .fill_pair_valid   (pair_valid[0]),
        .fill_pair_bank    (pair_bank),
        .fill_pair_addr    (pair_addr),
        .fill_pair_data    (pair_data[255:0]),
        .fill_bank_done    (bank_done),
        .fill_bank_release (lane_bank_release[7:0]),
        .fill_count_valid  (count_valid),
        .fill_count_data   (count_data[111:0]),
        .fill_count_credit (lane_count_credit[3:0]),
        .fill_count_free   (lane_count_free[3:0]),
        .wb_req_valid      (req_valid[3:0]),
        .wb_req_line       (req_line[75:0]),
        .wb_grant_valid    (grant_valid[3:0]),
        .wb_grant_slot     (grant_slot[11:0]),
        .wb_evict_valid    (evict_valid),
        .wb_evict_slot     (evict_slot),
        .wb_evict_data     (evict_data[127:0]),
        .wb_flush_idle     (flush_idle[3:0]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (group_scan[8:0])
    );

    lane_group u_group1 (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .core_rst_n        (core_rst_sync_n),
        .op_valid          (lane_op_valid),
        .op_data           (lane_op_data),
        .op_free           (group_op_free[1]),
        .op_flush_done     (flush_done),
        .op_busy           (group_op_busy[1]),
        .op_retire         (lane_retire[7:4]),
        .op_row            (lane_row[7:4]),
        .fill_x_valid      (x_valid),
        .fill_x_addr       (x_addr),
        .fill_x_data       (x_data),
        .fill_x_done       (x_done),
        .fill_x_wait       (lane_x_wait[7:4]),
        .fill_pair_valid   (pair_valid[1]),
        .fill_pair_bank    (pair_bank),
        .fill_pair_addr    (pair_addr),
        .fill_pair_data    (pair_data[511:256]),
        .fill_bank_done    (bank_done),
        .fill_bank_release (lane_bank_release[15:8]),
        .fill_count_valid  (count_valid),
        .fill_count_data   (count_data[223:112]),
        .fill_count_credit (lane_count_credit[7:4]),
        .fill_count_free   (lane_count_free[7:4]),
        .wb_req_valid      (req_valid[7:4]),
        .wb_req_line       (req_line[151:76]),
        .wb_grant_valid    (grant_valid[7:4]),
        .wb_grant_slot     (grant_slot[23:12]),
        .wb_evict_valid    (evict_valid),
        .wb_evict_slot     (evict_slot),
        .wb_evict_data     (evict_data[255:128]),
        .wb_flush_idle     (flush_idle[7:4]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (lockup_scan[8:0]),
        .scan_out          (group_scan[17:9])
    );

    lane_group u_group2 (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .core_rst_n        (core_rst_sync_n),
        .op_valid          (lane_op_valid),
        .op_data           (lane_op_data),
        .op_free           (group_op_free[2]),
        .op_flush_done     (flush_done),
        .op_busy           (group_op_busy[2]),
        .op_retire         (lane_retire[11:8]),
        .op_row            (lane_row[11:8]),
        .fill_x_valid      (x_valid),
        .fill_x_addr       (x_addr),
        .fill_x_data       (x_data),
        .fill_x_done       (x_done),
        .fill_x_wait       (lane_x_wait[11:8]),
        .fill_pair_valid   (pair_valid[2]),
        .fill_pair_bank    (pair_bank),
        .fill_pair_addr    (pair_addr),
        .fill_pair_data    (pair_data[255:0]),
        .fill_bank_done    (bank_done),
        .fill_bank_release (lane_bank_release[23:16]),
        .fill_count_valid  (count_valid),
        .fill_count_data   (count_data[335:224]),
        .fill_count_credit (lane_count_credit[11:8]),
        .fill_count_free   (lane_count_free[11:8]),
        .wb_req_valid      (req_valid[11:8]),
        .wb_req_line       (req_line[227:152]),
        .wb_grant_valid    (grant_valid[11:8]),
        .wb_grant_slot     (grant_slot[35:24]),
        .wb_evict_valid    (evict_valid),
        .wb_evict_slot     (evict_slot),
        .wb_evict_data     (evict_data[383:256]),
        .wb_flush_idle     (flush_idle[11:8]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (lockup_scan[17:9]),
        .scan_out          (group_scan[26:18])
    );

    lane_group u_group3 (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .core_rst_n        (core_rst_sync_n),
        .op_valid          (lane_op_valid),
        .op_data           (lane_op_data),
        .op_free           (group_op_free[3]),
        .op_flush_done     (flush_done),
        .op_busy           (group_op_busy[3]),
        .op_retire         (lane_retire[15:12]),
        .op_row            (lane_row[15:12]),
        .fill_x_valid      (x_valid),
        .fill_x_addr       (x_addr),
        .fill_x_data       (x_data),
        .fill_x_done       (x_done),
        .fill_x_wait       (lane_x_wait[15:12]),
        .fill_pair_valid   (pair_valid[3]),
        .fill_pair_bank    (pair_bank),
        .fill_pair_addr    (pair_addr),
        .fill_pair_data    (pair_data[511:256]),
        .fill_bank_done    (bank_done),
        .fill_bank_release (lane_bank_release[31:24]),
        .fill_count_valid  (count_valid),
        .fill_count_data   (count_data[447:336]),
        .fill_count_credit (lane_count_credit[15:12]),
        .fill_count_free   (lane_count_free[15:12]),
        .wb_req_valid      (req_valid[15:12]),
        .wb_req_line       (req_line[303:228]),
        .wb_grant_valid    (grant_valid[15:12]),
        .wb_grant_slot     (grant_slot[47:36]),
        .wb_evict_valid    (evict_valid),
        .wb_evict_slot     (evict_slot),
        .wb_evict_data     (evict_data[511:384]),
        .wb_flush_idle     (flush_idle[15:12]),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (lockup_scan[26:18]),
        .scan_out          (group_scan[35:27])
    );

    // Scan lockups between partitions
    scan_lockup u_lockup_group1 (
        .core_clk (core_clk),
        .hclk     (hclk),
        .scan_in  (group_scan[8:0]),
        .scan_out (lockup_scan[8:0])
    );

    scan_lockup u_lockup_group2 (
        .core_clk (core_clk),
        .hclk     (hclk),
        .scan_in  (group_scan[17:9]),
        .scan_out (lockup_scan[17:9])
    );

    scan_lockup u_lockup_group3 (
        .core_clk (core_clk),
        .hclk     (hclk),
        .scan_in  (group_scan[26:18]),
        .scan_out (lockup_scan[26:18])
    );

    // The flow stitches the chains on from u_group3 through the top's own
    // flops to scan_out.
    assign scan_out = 9'd0;

    // ========================================================================
    // Write buffer and drain
    // ========================================================================
    wire res_valid_reg;
    wire evt_partial;
    wire evt_drained;
    wire result_busy;

    result_path u_result (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .req_valid   (req_valid),
        .req_line    (req_line),
        .grant_valid (grant_valid),
        .grant_slot  (grant_slot),
        .evict_valid (evict_valid),
        .evict_slot  (evict_slot),
        .evict_data  (evict_data),
        .flush_idle  (flush_idle),
        .flush_done  (flush_done),
        .res_tvalid  (res_valid_reg),
        .res_tready  (res_tready),
        .res_tdata   (res_tdata),
        .res_tkeep   (res_tkeep),
        .res_tuser   (res_tuser),
        .res_tlast   (res_tlast),
        .evt_partial (evt_partial),
        .evt_drained (evt_drained),
        .busy        (result_busy)
    );

    assign res_tvalid = res_valid_reg & core_rst_n;

    // ========================================================================
    // Registers
    // ========================================================================
    wire hreadyout_reg;
    wire hresp_reg;
    wire [6:0] busy = {result_busy, fill_busy, group_op_busy, op_busy};

    reg_block #(
        .LANES           (LANES),
        .LANES_PER_GROUP (LANES_PER_GROUP),
        .BUSY_WIDTH      (7)
    ) u_regs (
        .hclk          (hclk),
        .hrst_n        (hrst_sync_n),
        .slave_rst_n   (hrst_release_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .hs_rst_n      (hs_rst_n),
        .core_hrst_n   (core_hrst_sync_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (hreadyout_reg),
        .ahb_hresp     (hresp_reg),
        .ahb_hrdata    (ahb_hrdata),
        .busy          (busy),
        .fill_err      (fill_err),
        .op_err        (op_err),
        .count_err     (count_err),
        .evt_partial   (evt_partial),
        .evt_drained   (evt_drained),
        .retire        (lane_retire),
        .row           (lane_row),
        .op_stall      (op_stall),
        .fill_stall    (fill_stall)
    );

    // The slave shows ready and OKAY from the moment hresetn falls.
    assign ahb_hreadyout = hreadyout_reg | ~hresetn;
    assign ahb_hresp     = hresp_reg & hresetn;

    // ========================================================================
    // Checks
    // ========================================================================
    // An accepted lane operation is on every partition's op_valid pin two
    // cycles later. The partition adds its input register, the store and the
    // issue register, for four cycles to the issue register.
    wire [3:0] port_opcode  = op_data[95:92];
    wire [5:0] port_count   = op_data[5:0];
    wire       port_compute = (port_opcode == 4'd4) & (port_count != 6'd0) & (port_count <= 6'd32);
    wire       port_lane_op = (port_opcode == 4'd1) | port_compute | (port_opcode == 4'd5)
                            | (port_opcode >= 4'd8 && port_opcode <= 4'd11);
    wire       port_take    = op_valid & op_ready;

    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
                     lane_op_valid == $past(port_take && port_lane_op, 2))
        else $error("stack_vpu: lane operation not at the partitions exactly two cycles after acceptance");

    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n)
                     lane_op_valid |-> lane_op_data == $past(op_data, 2))
        else $error("stack_vpu: lane operation at the partitions differs from the one accepted");

    // The release of hresetn changes neither AHB output, so the constraints
    // take no timing from it to those ports.
    assert property (@(posedge hresetn) scan_mode || (hreadyout_reg && !hresp_reg))
        else $error("stack_vpu: an AHB output changes as hresetn rises");

endmodule
