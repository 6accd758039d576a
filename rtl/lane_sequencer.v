// ============================================================================
// lane_sequencer.v : row-count sequencer with count RAM and prefetch
// ============================================================================

module lane_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        fill_count_valid,
    input  wire [27:0] fill_count_data,
    output wire        fill_count_credit,
    output wire        fill_count_free,

    input  wire        start,
    input  wire [5:0]  start_rows,
    input  wire        run,
    input  wire        reserve_ok,

    output wire        entry_issue,
    output wire        entry_row_start,
    output wire        entry_row_end,
    output wire [18:0] entry_line,
    output wire [7:0]  entry_address,
    output wire        compute_done,
    output wire        active
);

  // ----------------------------------------------------------------------------
  // Small write buffer for fill counts
  // ----------------------------------------------------------------------------

  reg  [27:0] buffer_entry [0:3];
  reg  [2:0]  buffer_head;
  reg  [2:0]  buffer_tail;
  wire        buffer_nonempty;
  wire        buffer_write;
  wire [27:0] buffer_data;

  assign buffer_nonempty = buffer_head != buffer_tail;
  assign buffer_data = buffer_entry[buffer_head[1:0]];

  always @(posedge clk) begin
    if (fill_count_valid) begin
      buffer_entry[buffer_tail[1:0]] <= fill_count_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 3'd0;
      buffer_tail <= 3'd0;
    end else begin
      if (fill_count_valid) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (buffer_write) begin
        buffer_head <= buffer_head + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Count RAM port: the sequencer reads first, the buffer writes when it is free
  // ----------------------------------------------------------------------------

  reg  [6:0]  ram_write_pointer;
  reg  [6:0]  ram_read_pointer;
  reg         ram_read_pending;
  reg         ram_nonempty;
  reg         ram_single;
  wire        ram_available;
  wire        ram_read;
  wire [27:0] ram_rdata;

  reg  [1:0]  prefetch_count;
  wire        prefetch_pop;
  reg         current_valid;
  reg         current_last;
  reg         current_skip;
  reg         current_zero;
  wire [6:0]  current_run;
  reg         rows_last;
  reg  [5:0]  rows_left;
  wire [6:0]  head_run;

  wire        prefetch_room;
  wire        pop_possible;
  wire        read_possible;

  // The buffer writes only in cycles in which no read can happen, judged
  // from registers, so the late pop reaches just the read enable. A full
  // prefetch can pop only while the current count is empty, at its row's
  // last entry or skip, or with padding of the same block at its head, so
  // inside a row the port is left to the buffer.
  assign ram_available = ram_nonempty;
  assign prefetch_room = ({1'b0, prefetch_count} + {2'b0, ram_read_pending}) != 3'd2;
  assign pop_possible = !current_valid
                        || (run && (current_last || current_skip || (prefetch_pad[0] && {1'b0, rows_left} > head_run)));
  assign read_possible = ram_available && (prefetch_room || (prefetch_count != 2'd0 && pop_possible));
  assign ram_read = ram_available && (prefetch_room || prefetch_pop);
  assign buffer_write = buffer_nonempty && !read_possible;

  // A padding count that follows padding still unread in the RAM is merged
  // into that entry, whose line field then holds the run's length (1 to 64),
  // so a lane reads the padding of a block once. Once the youngest entry has
  // been read, padding starts a new run.
  reg         tail_pad;
  reg  [6:0]  tail_run;
  wire        buffer_pad;
  wire        merge;
  wire [5:0]  write_address;
  wire [27:0] write_data;

  assign buffer_pad = buffer_data[8] && buffer_data[7:0] != 8'd0;
  assign merge = buffer_pad && tail_pad && ram_nonempty;
  assign write_address = merge ? ram_write_pointer[5:0] - 6'd1 : ram_write_pointer[5:0];
  assign write_data = !buffer_pad ? buffer_data
                    : {12'd0, merge ? tail_run + 7'd1 : 7'd1, buffer_data[8:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_pad <= 1'b0;
      tail_run <= 7'd0;
    end else if (buffer_write) begin
      tail_pad <= buffer_pad;
      tail_run <= merge ? tail_run + 7'd1 : 7'd1;
    end
  end

  sram_64x28 u_count_ram (
      .clk   (clk),
      .ce    (ram_read || buffer_write),
      .we    (buffer_write),
      .addr  (read_possible ? ram_read_pointer[5:0] : write_address),
      .wdata (write_data),
      .rdata (ram_rdata)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ram_write_pointer <= 7'd0;
      ram_read_pointer <= 7'd0;
      ram_read_pending <= 1'b0;
      ram_nonempty <= 1'b0;
      ram_single <= 1'b0;
    end else begin
      ram_read_pending <= ram_read;
      if (buffer_write && !merge) begin
        ram_nonempty <= 1'b1;
        ram_single <= !ram_nonempty;
      end else if (ram_read) begin
        ram_nonempty <= !ram_single;
        ram_single <= ram_write_pointer - ram_read_pointer == 7'd2;
      end
      if (buffer_write && !merge) begin
        ram_write_pointer <= ram_write_pointer + 7'd1;
      end
      if (ram_read) begin
        ram_read_pointer <= ram_read_pointer + 7'd1;
      end
    end
  end

  assign fill_count_credit = buffer_write;

  // ----------------------------------------------------------------------------
  // Two-entry prefetch with the count flags decoded on arrival
  // ----------------------------------------------------------------------------

  reg  [18:0] prefetch_line  [0:1];
  reg  [8:0]  prefetch_value [0:1];
  reg  [1:0]  prefetch_one;
  reg  [1:0]  prefetch_two;
  reg  [1:0]  prefetch_skip;
  reg  [1:0]  prefetch_zero;
  reg  [1:0]  prefetch_pad;
  wire        arrive_one;
  wire        arrive_two;
  wire        arrive_skip;
  wire        arrive_zero;
  wire        arrive_pad;
  wire        arrive_slot;
  wire [6:0]  arrive_run;
  wire        arrive_drop;

  assign arrive_zero = ram_rdata[8:0] == 9'd0;
  assign arrive_one = ram_rdata[8:0] == 9'd1;
  assign arrive_two = ram_rdata[8:0] == 9'd2;
  assign arrive_pad = ram_rdata[8] && ram_rdata[7:0] != 8'd0;
  assign arrive_skip = arrive_zero || arrive_pad;

  // Slot 0 is the head; an arriving count goes behind what stays
  assign arrive_slot = (prefetch_count == 2'd2) || (prefetch_count == 2'd1 && !prefetch_pop);

  // A padding run of the running block is dropped as it arrives, so it takes
  // no prefetch slot and no issue cycle. The entries ahead of it must be
  // single counts of the block, and one must stay through this cycle to
  // carry the block's end, so a run behind a row at its last entry, or with
  // nothing ahead, goes into the prefetch instead. The slot that it would
  // have taken is free, so its write is left ungated.
  wire       ahead_single;
  wire       ahead_stays;
  wire [6:0] rows_beyond;

  assign arrive_run = ram_rdata[15:9];
  assign ahead_single = !(current_valid && current_skip && !current_zero)
                        && !(prefetch_count != 2'd0 && prefetch_pad[0])
                        && !(prefetch_count == 2'd2 && prefetch_pad[1]);
  assign ahead_stays = prefetch_count != 2'd0 || (current_valid && !current_last && !current_skip);
  assign rows_beyond = {1'b0, rows_left} - {6'd0, current_valid} - {5'd0, prefetch_count};
  assign arrive_drop = ram_read_pending && arrive_pad && run && ahead_single && ahead_stays
                       && !rows_beyond[6] && rows_beyond >= arrive_run;

  always @(posedge clk) begin
    if (prefetch_pop) begin
      prefetch_line[0] <= prefetch_line[1];
      prefetch_value[0] <= prefetch_value[1];
      prefetch_one[0] <= prefetch_one[1];
      prefetch_two[0] <= prefetch_two[1];
      prefetch_skip[0] <= prefetch_skip[1];
      prefetch_zero[0] <= prefetch_zero[1];
      prefetch_pad[0] <= prefetch_pad[1];
    end
    if (ram_read_pending) begin
      prefetch_line[arrive_slot] <= ram_rdata[27:9];
      prefetch_value[arrive_slot] <= ram_rdata[8:0];
      prefetch_one[arrive_slot] <= arrive_one;
      prefetch_two[arrive_slot] <= arrive_two;
      prefetch_skip[arrive_slot] <= arrive_skip;
      prefetch_zero[arrive_slot] <= arrive_zero;
      prefetch_pad[arrive_slot] <= arrive_pad;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, ram_read_pending && !arrive_drop} - {1'b0, prefetch_pop};
    end
  end

  // ----------------------------------------------------------------------------
  // Current count: decrement, zero test and next-count select in one cycle
  // ----------------------------------------------------------------------------

  reg  [18:0] current_line;
  reg  [8:0]  current_count;
  reg         current_first;
  reg         current_next_last;
  wire        run_active;
  wire        row_token;
  wire        row_hold;
  // kept as a net for the zero-count change
  (* keep *) wire consume;
  wire        pad_drop;
  wire        current_load;
  wire        count_end;
  wire        run_split;
  reg  [6:0]  free_owed;

  assign run_active = run && current_valid;

  // A row takes its result slot before its first entry, so that once started
  // it issues one entry a cycle to its end. Zero-count rows make a row-end
  // token here that is dropped, but they still wait for a slot, so that
  // letting the token through needs no new hold.
  assign row_token = run_active && (current_zero || (!current_skip && current_first));
  assign row_hold = row_token && !reserve_ok;
  assign entry_issue = run_active && !current_skip && !row_hold;
  assign count_end = run_active && (current_skip || current_last) && !row_hold;
  assign consume = count_end && !run_split;
  assign current_load = (prefetch_count != 2'd0) && (!current_valid || consume);

  // A padding run at the prefetch head is dropped while a row of the same
  // block is short of its last entry, so it costs no issue cycle. Zero
  // counts are kept, because they make a row-end token.
  assign head_run = prefetch_line[0][6:0];
  assign pad_drop = run_active && !current_last && !current_skip && {1'b0, rows_left} > head_run
                    && (prefetch_count != 2'd0) && prefetch_pad[0];
  assign prefetch_pop = current_load || pad_drop;

  assign entry_row_start = current_first;
  assign entry_row_end = current_last;
  assign entry_line = current_line;
  assign fill_count_free = consume || pad_drop || free_owed != 7'd0;

  always @(posedge clk) begin
    if (run_split) begin
      current_line[6:0] <= current_run - {1'b0, rows_left};
    end else if (current_load) begin
      current_line <= prefetch_line[0];
      current_count <= prefetch_value[0];
      current_first <= 1'b1;
      current_last <= prefetch_one[0];
      current_next_last <= prefetch_two[0];
      current_skip <= prefetch_skip[0];
      current_zero <= prefetch_zero[0];
    end else if (entry_issue) begin
      current_count <= current_count - 9'd1;
      current_first <= 1'b0;
      current_last <= current_next_last;
      current_next_last <= current_count == 9'd3;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (current_load) begin
      current_valid <= 1'b1;
    end else if (consume) begin
      current_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Rows of the block and bank address
  // ----------------------------------------------------------------------------

  reg  [7:0] bank_address;
  wire [6:0] current_taken;
  wire [6:0] rows_taken;

  // A padding run in the current count takes its length in rows. One that
  // reaches past the block's end ends the block and keeps the rest for the
  // next block, so the current count stays.
  assign current_run = current_skip && !current_zero ? current_line[6:0] : 7'd1;
  assign run_split = count_end && current_run > {1'b0, rows_left};
  assign compute_done = count_end && (rows_last || (current_skip && current_run >= {1'b0, rows_left}));
  assign entry_address = bank_address;
  assign current_taken = run_split ? {1'b0, rows_left} : consume ? current_run : 7'd0;
  assign rows_taken = current_taken + (pad_drop ? head_run : 7'd0) + (arrive_drop ? arrive_run : 7'd0);

  always @(posedge clk) begin
    if (start) begin
      rows_left <= start_rows;
      rows_last <= start_rows == 6'd1;
      bank_address <= 8'd0;
    end else begin
      if (rows_taken != 7'd0) begin
        rows_left <= rows_left - rows_taken[5:0];
        rows_last <= {1'b0, rows_left} == rows_taken + 7'd1;
      end
      if (entry_issue) begin
        bank_address <= bank_address + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Count frees to the fill
  // ----------------------------------------------------------------------------

  // The fill takes one free a cycle, so the further counts of a padding run
  // and those of a run dropped on arrival are owed and paid one a cycle.
  wire [6:0] free_now;

  assign free_now = {6'd0, fill_count_free};

  always @(posedge clk) begin
    if (!rst_n) begin
      free_owed <= 7'd0;
    end else begin
      free_owed <= free_owed + rows_taken - free_now;
    end
  end

  assign active = buffer_nonempty || ram_read_pending || ram_read || current_load || free_owed != 7'd0;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // Checks start after the first reset cycle. The reset register has no
  // reset of its own, so from a random start it can be high at the first edge.
  reg checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A row of C entries issues in exactly C consecutive cycles
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(entry_issue && !entry_row_end) |-> entry_issue && !current_first);

  // Each issue decrements the count by exactly one
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(entry_issue && !current_load) |-> current_count == $past(current_count) - 9'd1);

  // The flag tested in the issue cycle is the decremented count's zero test
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      current_valid |-> current_last == (current_count == 9'd1));

  // The next count is selected in the cycle of the previous row's end, so
  // with the prefetch holding it the next row issues in the following cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(consume && !compute_done && prefetch_count != 2'd0) |-> (entry_issue || count_end || row_hold));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(current_load) |-> current_count == $past(prefetch_value[0]));

  // A block never runs past the bank
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(entry_issue && bank_address == 8'hff) |-> !entry_issue || $past(start));

  // A read never meets a buffer write at the port
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      ram_read |-> read_possible && !buffer_write);

  // Occupancy flags of the count RAM
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (ram_nonempty == (ram_write_pointer != ram_read_pointer));
      assert (ram_single == (ram_write_pointer - ram_read_pointer == 7'd1));
    end
  end

  // Padding runs stay within the count queue, and a run dropped on arrival
  // belongs to the running block and leaves a count of it behind
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      buffer_write && merge |-> tail_run < 7'd64);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      arrive_drop |-> !start && {1'b0, rows_left} > rows_taken);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      free_owed <= 7'd64);

  // Counts arrive only with a free buffer entry
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(fill_count_valid && buffer_tail == {~buffer_head[2], buffer_head[1:0]}));
      assert (!(start && run_active && !compute_done));
    end
  end

endmodule
