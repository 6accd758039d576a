// ============================================================================
// fill_dist.v : fill port, announcements and distribution to lanes
// ============================================================================

module fill_dist #(
    parameter LANES      = 16,
    parameter ANN_DEPTH  = 8,
    parameter X_HOLDOFF  = 8
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                fill_tvalid,
    output reg                 fill_tready,
    input  wire [511:0]        fill_tdata,
    input  wire                fill_tlast,

    input  wire                ann_valid,
    input  wire [1:0]          ann_kind,
    input  wire                ann_bank,
    input  wire [8:0]          ann_last,
    output wire [3:0]          ann_free,

    output wire [3:0]          pair_valid,
    output wire                pair_bank,
    output wire [7:0]          pair_addr,
    output wire [511:0]        pair_data,
    output wire                count_valid,
    output wire [28*LANES-1:0] count_data,
    output wire                x_valid,
    output wire [7:0]          x_addr,
    output wire [31:0]         x_data,
    output wire                x_done,
    output reg  [1:0]          bank_done,

    input  wire [LANES-1:0]    x_wait,
    input  wire [2*LANES-1:0]  bank_release,
    input  wire [LANES-1:0]    count_credit,
    input  wire [LANES-1:0]    count_free,

    output reg                 fill_err,
    output reg                 fill_stall,
    output wire                busy
);

    localparam [1:0] KIND_COUNT = 2'd2;
    localparam [1:0] KIND_PAIR  = 2'd3;

    localparam [31:0] PAD_COUNT = 32'h0000_01FF;

    // ------------------------------------------------------------------------
    // Announcement queue
    // ------------------------------------------------------------------------
    wire [11:0] queue_head;
    wire        queue_empty;

    wire [1:0] head_kind = queue_head[11:10];
    wire       head_bank = queue_head[9];
    wire [8:0] head_last = queue_head[8:0];

    // ------------------------------------------------------------------------
    // Current announcement
    // ------------------------------------------------------------------------
    reg       cur_valid;
    reg [1:0] cur_kind;
    reg       cur_bank;
    reg [8:0] cur_last;
    reg [8:0] cur_index;
    reg       pad_mode;
    reg       drop_mode;
    reg       ready;
    reg       port_open;

    wire       x_hold;
    wire       x_hold_later;
    wire       x_lanes_waiting;
    wire       x_active;
    wire       count_ok;
    wire       count_ok_written;
    wire       count_ok_unwritten;
    wire [1:0] released_unclaimed;

    // ------------------------------------------------------------------------
    // Next state for both outcomes of the port
    // ------------------------------------------------------------------------
    // fill_tvalid arrives late, so the sequencing is worked out once for a
    // beat taken and once for none, and the transfer only selects the result.
    wire       taken_write_port;
    wire       idle_write_port;
    wire       write_port;
    wire       taken_write_pad;
    wire       idle_write_pad;
    wire       write_pad;
    wire       taken_count_write;
    wire       idle_count_write;
    wire       count_write;
    wire       taken_bank_claim;
    wire       idle_bank_claim;
    wire       bank_claim;
    wire       taken_x_load;
    wire       idle_x_load;
    wire       x_load;
    wire       taken_pop;
    wire       idle_pop;
    wire       pop;
    wire       taken_length_err;
    wire       idle_length_err;
    wire       length_err;
    wire       taken_pad_next;
    wire       idle_pad_next;
    wire       pad_next;
    wire       taken_drop_next;
    wire       idle_drop_next;
    wire       drop_next;
    wire       taken_cur_valid_next;
    wire       idle_cur_valid_next;
    wire       cur_valid_next;
    wire [1:0] taken_kind_next;
    wire [1:0] idle_kind_next;
    wire [1:0] kind_next;
    wire       taken_bank_next;
    wire       idle_bank_next;
    wire       bank_next;
    wire [8:0] taken_index_next;
    wire [8:0] idle_index_next;
    wire [8:0] index_next;
    wire       taken_ready_base;
    wire       idle_ready_base;
    wire       ready_base;
    wire       taken_ready_if_written;
    wire       idle_ready_if_written;
    wire       ready_if_written;
    wire       taken_ready_if_unwritten;
    wire       idle_ready_if_unwritten;
    wire       ready_if_unwritten;

    fill_step u_step_taken (
        .take               (1'b1),
        .tlast              (fill_tlast),
        .cur_valid          (cur_valid),
        .cur_kind           (cur_kind),
        .cur_bank           (cur_bank),
        .cur_last           (cur_last),
        .cur_index          (cur_index),
        .pad_mode           (pad_mode),
        .drop_mode          (drop_mode),
        .queue_empty        (queue_empty),
        .head_kind          (head_kind),
        .head_bank          (head_bank),
        .x_hold             (x_hold),
        .x_hold_later       (x_hold_later),
        .x_lanes_waiting    (x_lanes_waiting),
        .count_ok           (count_ok),
        .released_unclaimed (released_unclaimed),
        .write_port         (taken_write_port),
        .write_pad          (taken_write_pad),
        .count_write        (taken_count_write),
        .bank_claim         (taken_bank_claim),
        .x_load             (taken_x_load),
        .pop                (taken_pop),
        .length_err         (taken_length_err),
        .pad_next           (taken_pad_next),
        .drop_next          (taken_drop_next),
        .cur_valid_next     (taken_cur_valid_next),
        .kind_next          (taken_kind_next),
        .bank_next          (taken_bank_next),
        .index_next         (taken_index_next),
        .ready_base         (taken_ready_base),
        .ready_if_written   (taken_ready_if_written),
        .ready_if_unwritten (taken_ready_if_unwritten)
    );

    fill_step u_step_idle (
        .take               (1'b0),
        .tlast              (fill_tlast),
        .cur_valid          (cur_valid),
        .cur_kind           (cur_kind),
        .cur_bank           (cur_bank),
        .cur_last           (cur_last),
        .cur_index          (cur_index),
        .pad_mode           (pad_mode),
        .drop_mode          (drop_mode),
        .queue_empty        (queue_empty),
        .head_kind          (head_kind),
        .head_bank          (head_bank),
        .x_hold             (x_hold),
        .x_hold_later       (x_hold_later),
        .x_lanes_waiting    (x_lanes_waiting),
        .count_ok           (count_ok),
        .released_unclaimed (released_unclaimed),
        .write_port         (idle_write_port),
        .write_pad          (idle_write_pad),
        .count_write        (idle_count_write),
        .bank_claim         (idle_bank_claim),
        .x_load             (idle_x_load),
        .pop                (idle_pop),
        .length_err         (idle_length_err),
        .pad_next           (idle_pad_next),
        .drop_next          (idle_drop_next),
        .cur_valid_next     (idle_cur_valid_next),
        .kind_next          (idle_kind_next),
        .bank_next          (idle_bank_next),
        .index_next         (idle_index_next),
        .ready_base         (idle_ready_base),
        .ready_if_written   (idle_ready_if_written),
        .ready_if_unwritten (idle_ready_if_unwritten)
    );

    wire take = fill_tvalid & ready;

    assign write_port         = take ? taken_write_port : idle_write_port;
    assign write_pad          = take ? taken_write_pad : idle_write_pad;
    assign count_write        = take ? taken_count_write : idle_count_write;
    assign bank_claim         = take ? taken_bank_claim : idle_bank_claim;
    assign x_load             = take ? taken_x_load : idle_x_load;
    assign pop                = take ? taken_pop : idle_pop;
    assign length_err         = take ? taken_length_err : idle_length_err;
    assign pad_next           = take ? taken_pad_next : idle_pad_next;
    assign drop_next          = take ? taken_drop_next : idle_drop_next;
    assign cur_valid_next     = take ? taken_cur_valid_next : idle_cur_valid_next;
    assign kind_next          = take ? taken_kind_next : idle_kind_next;
    assign bank_next          = take ? taken_bank_next : idle_bank_next;
    assign index_next         = take ? taken_index_next : idle_index_next;
    assign ready_base         = take ? taken_ready_base : idle_ready_base;
    assign ready_if_written   = take ? taken_ready_if_written : idle_ready_if_written;
    assign ready_if_unwritten = take ? taken_ready_if_unwritten : idle_ready_if_unwritten;

    // The lanes' room comes last, after the transfer has chosen the outcome.
    wire count_ready = (ready_if_written & count_ok_written) | (ready_if_unwritten & count_ok_unwritten);
    wire ready_next  = ready_base | count_ready;
    wire open_next   = (ready_base & ~drop_next) | count_ready;

    fill_ann_queue #(
        .DEPTH (ANN_DEPTH),
        .WIDTH (12)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (ann_valid),
        .push_data ({ann_kind, ann_bank, ann_last}),
        .pop       (pop),
        .head      (queue_head),
        .empty     (queue_empty),
        .free      (ann_free)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            cur_valid <= 1'b0;
            cur_kind  <= 2'd0;
            cur_bank  <= 1'b0;
            cur_last  <= 9'd0;
            cur_index <= 9'd0;
            pad_mode  <= 1'b0;
            drop_mode <= 1'b0;
        end else begin
            cur_valid <= cur_valid_next;
            cur_kind  <= kind_next;
            cur_bank  <= bank_next;
            cur_index <= index_next;
            pad_mode  <= pad_next;
            drop_mode <= drop_next;
            if (pop)
                cur_last <= head_last;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // fill_tready has a flop of its own that drives only the port, so that it
    // can sit at the pin, away from the loads of ready.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_tready <= 1'b0;
            ready       <= 1'b0;
            port_open   <= 1'b0;
        end else begin
            fill_tready <= ready_next;
            ready       <= ready_next;
            port_open   <= open_next;
        end
    end

    // ------------------------------------------------------------------------
    // Beat register (north strip)
    // ------------------------------------------------------------------------
    // The data register loads whenever the port is open, whether or not a
    // beat arrives, to keep fill_tvalid off the 512 enables.
    reg         wr_valid;
    reg [1:0]   wr_kind;
    reg         wr_bank;
    reg [8:0]   wr_index;
    reg         wr_last;
    reg [511:0] wr_data;

    wire write = write_port | write_pad;

    always @(posedge clk) begin
        if (!rst_n)
            wr_valid <= 1'b0;
        else
            wr_valid <= write;
    end

    always @(posedge clk) begin
        if (port_open | write_pad) begin
            wr_kind  <= cur_kind;
            wr_bank  <= cur_bank;
            wr_index <= cur_index;
            wr_last  <= cur_index == cur_last;
        end
    end

    always @(posedge clk) begin
        if (port_open | write_pad)
            wr_data <= pad_mode ? ((cur_kind == KIND_COUNT) ? {16{PAD_COUNT}} : 512'd0) : fill_tdata;
    end

    // ------------------------------------------------------------------------
    // Lane state
    // ------------------------------------------------------------------------
    fill_lane_state #(
        .LANES (LANES)
    ) u_lanes (
        .clk                (clk),
        .rst_n              (rst_n),
        .count_write        (count_write),
        .bank_claim         (bank_claim),
        .claim_bank         (cur_bank),
        .bank_release       (bank_release),
        .count_credit       (count_credit),
        .count_free         (count_free),
        .count_ok           (count_ok),
        .count_ok_written   (count_ok_written),
        .count_ok_unwritten (count_ok_unwritten),
        .released_unclaimed (released_unclaimed)
    );

    // ------------------------------------------------------------------------
    // Pair and count writes
    // ------------------------------------------------------------------------
    // Beat 2i goes to groups 0 and 1, beat 2i+1 to groups 2 and 3.
    wire pair_write = wr_valid & (wr_kind == KIND_PAIR);

    assign pair_valid[0] = pair_write & ~wr_index[0];
    assign pair_valid[1] = pair_write & ~wr_index[0];
    assign pair_valid[2] = pair_write & wr_index[0];
    assign pair_valid[3] = pair_write & wr_index[0];
    assign pair_bank     = wr_bank;
    assign pair_addr     = wr_index[8:1];
    assign pair_data     = wr_data;

    assign count_valid = wr_valid & (wr_kind == KIND_COUNT);

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : gen_count
            assign count_data[28*k +: 28] = wr_data[32*k +: 28];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            bank_done <= 2'b00;
        else begin
            bank_done[0] <= pair_write & wr_last & ~wr_bank;
            bank_done[1] <= pair_write & wr_last & wr_bank;
        end
    end

    // ------------------------------------------------------------------------
    // x bus
    // ------------------------------------------------------------------------
    fill_x_bus #(
        .LANES   (LANES),
        .HOLDOFF (X_HOLDOFF)
    ) u_x_bus (
        .clk           (clk),
        .rst_n         (rst_n),
        .load          (x_load),
        .beat_data     (wr_data),
        .beat_index    (wr_index[3:0]),
        .beat_last     (wr_last),
        .hold          (x_hold),
        .hold_later    (x_hold_later),
        .lanes_waiting (x_lanes_waiting),
        .active        (x_active),
        .x_wait        (x_wait),
        .x_valid       (x_valid),
        .x_addr        (x_addr),
        .x_data        (x_data),
        .x_done        (x_done)
    );

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_err   <= 1'b0;
            fill_stall <= 1'b0;
        end else begin
            fill_err   <= length_err;
            fill_stall <= fill_tvalid & ~ready;
        end
    end

    assign busy = cur_valid | ~queue_empty | wr_valid | x_active | (|bank_done);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(write && x_hold))
                else $error("fill_dist: beat register overwritten while x is sent");
            assert (!(ready && !drop_mode && !(cur_valid && !pad_mode)))
                else $error("fill_dist: ready without an open announcement");
            assert (!(write_port && !port_open))
                else $error("fill_dist: beat taken while the beat register is closed");
        end
    end

endmodule
