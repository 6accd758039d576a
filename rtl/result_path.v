// ============================================================================
// result_path.v : write-buffer tag unit and result drain
// ============================================================================

module result_path #(
    parameter LANES         = 16,
    parameter LINE_WIDTH    = 19,
    parameter REQ_DEPTH     = 4,
    parameter EVICT_LATENCY = 2,
    parameter FLUSH_HOLDOFF = 8
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,

    input  wire [LANES-1:0]            req_valid,
    input  wire [LANES*LINE_WIDTH-1:0] req_line,
    output wire [LANES-1:0]            grant_valid,
    output wire [LANES*3-1:0]          grant_slot,
    output wire                        evict_valid,
    output wire [2:0]                  evict_slot,
    input  wire [32*LANES-1:0]         evict_data,
    input  wire [LANES-1:0]            flush_idle,
    output wire                        flush_done,

    output wire                        res_tvalid,
    input  wire                        res_tready,
    output wire [32*LANES-1:0]         res_tdata,
    output wire [4*LANES-1:0]          res_tkeep,
    output wire [LINE_WIDTH-1:0]       res_tuser,
    output wire                        res_tlast,

    output wire                        evt_partial,
    output wire                        evt_drained,
    output reg                         busy
);

    wire                  drain_room;
    wire                  drain_reserve;
    wire                  beat_valid;
    wire                  beat_real;
    wire                  beat_last;
    wire [LANES-1:0]      beat_mask;
    wire [LINE_WIDTH-1:0] beat_line;
    wire                  tag_busy;
    wire                  drain_busy;

    wb_tag_unit #(
        .LANES         (LANES),
        .LINE_WIDTH    (LINE_WIDTH),
        .REQ_DEPTH     (REQ_DEPTH),
        .EVICT_LATENCY (EVICT_LATENCY),
        .FLUSH_HOLDOFF (FLUSH_HOLDOFF)
    ) u_tag (
        .clk         (clk),
        .rst_n       (rst_n),
        .req_valid   (req_valid),
        .req_line    (req_line),
        .grant_valid (grant_valid),
        .grant_slot  (grant_slot),
        .evict_valid (evict_valid),
        .evict_slot  (evict_slot),
        .flush_idle  (flush_idle),
        .flush_done  (flush_done),
        .evt_partial (evt_partial),
        .drain_room  (drain_room),
        .drain_reserve (drain_reserve),
        .beat_valid  (beat_valid),
        .beat_real   (beat_real),
        .beat_last   (beat_last),
        .beat_mask   (beat_mask),
        .beat_line   (beat_line),
        .busy        (tag_busy)
    );

    drain #(
        .LANES      (LANES),
        .LINE_WIDTH (LINE_WIDTH)
    ) u_drain (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .evict_data  (evict_data),
        .beat_valid  (beat_valid),
        .beat_real   (beat_real),
        .beat_last   (beat_last),
        .beat_mask   (beat_mask),
        .beat_line   (beat_line),
        .reserve     (drain_reserve),
        .room        (drain_room),
        .res_tvalid  (res_tvalid),
        .res_tready  (res_tready),
        .res_tdata   (res_tdata),
        .res_tkeep   (res_tkeep),
        .res_tuser   (res_tuser),
        .res_tlast   (res_tlast),
        .evt_drained (evt_drained),
        .busy        (drain_busy)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= tag_busy || drain_busy;
        end
    end

endmodule
