// Hazard tracker, replay buffer and dispatch register for the four slices.
module gbe_top_tracker (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             hash_valid,
  output logic             hash_ready,
  input  logic [383:0]     hash_key,
  input  logic [5:0]       hash_len,
  input  logic [63:0]      hash_value,
  input  logic [1:0]       hash_slice,
  input  logic [5:0]       hash_bucket,
  input  logic [15:0]      hash_fp,
  input  logic             hash_last,

  output logic [3:0]       dispatch_valid,
  input  logic [3:0]       dispatch_ready,
  output logic [5:0]       dispatch_entry,
  output logic             dispatch_replay,
  output logic [383:0]     dispatch_key,
  output logic [5:0]       dispatch_len,
  output logic [63:0]      dispatch_value,
  output logic [5:0]       dispatch_bucket,
  output logic [15:0]      dispatch_fp,

  input  logic [3:0]       resolve_valid,
  input  logic [3:0][5:0]  resolve_entry,
  input  logic [3:0]       resolve_bounce,
  input  logic [3:0]       insert_start,
  input  logic [3:0][5:0]  insert_start_bucket,
  input  logic [3:0]       insert_done,
  input  logic [3:0][5:0]  insert_done_bucket,

  output logic             row_taken,
  output logic             last_taken,
  output logic             idle           // nothing parked, in flight or busy
);

  localparam int ENTRIES = 64;

  typedef enum logic [1:0] {
    FREE,
    PARKED,
    IN_FLIGHT
  } entry_state_t;

  // Lowest set bit of a 64-bit vector, in two levels of eight.
  function automatic logic [6:0] first_set(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group;
    group_any = '0;
    group_low = '0;
    group     = 3'd0;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b])
          group_low[g] = b[2:0];
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g])
        group = g[2:0];
    end
    return {|group_any, group, group_low[group]};
  endfunction

  // TAG TABLE
  // rank counts the live entries of the same pair that are older. A done
  // lowers it for every entry of the pair, saturating at zero, which is
  // exact for every entry that can still be parked: a row of a pair can be
  // done only when no older row of the pair is parked or will bounce.
  entry_state_t         state      [ENTRIES];
  logic [1:0]           tag_slice  [ENTRIES];
  logic [5:0]           tag_bucket [ENTRIES];
  logic [5:0]           rank       [ENTRIES];
  logic [ENTRIES-1:0]   live;
  logic [ENTRIES-1:0]   parked;
  logic [ENTRIES-1:0]   in_flight;
  logic [ENTRIES-1:0]   bounced;     // sent back since it was written

  for (genvar e = 0; e < ENTRIES; e++) begin : g_state
    assign live[e]      = state[e] != FREE;
    assign parked[e]    = state[e] == PARKED;
    assign in_flight[e] = state[e] == IN_FLIGHT;
  end

  // REPORT REGISTERS
  // Reports are registered on arrival and take effect in the tables one
  // cycle later. The bucket of a resolved entry is looked up on arrival.
  logic [3:0]      report_valid;
  logic [3:0][5:0] report_entry;
  logic [3:0][5:0] report_bucket;
  logic [3:0]      report_bounce;
  logic [3:0]      start_valid;
  logic [3:0][5:0] start_bucket;
  logic [3:0]      landed_valid;
  logic [3:0][5:0] landed_bucket;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= '0;
      start_valid  <= '0;
      landed_valid <= '0;
    end else begin
      report_valid <= resolve_valid;
      start_valid  <= insert_start;
      landed_valid <= insert_done;
    end
  end

  always_ff @(posedge clk) begin
    report_entry  <= resolve_entry;
    report_bounce <= resolve_bounce;
    for (int s = 0; s < 4; s++)
      report_bucket[s] <= tag_bucket[resolve_entry[s]];
    start_bucket  <= insert_start_bucket;
    landed_bucket <= insert_done_bucket;
  end

  // BUSY PAIRS
  logic [255:0] busy;
  logic [255:0] busy_set;
  logic [255:0] busy_clear;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    for (int s = 0; s < 4; s++) begin
      if (start_valid[s])
        busy_set[{s[1:0], start_bucket[s]}] = 1'b1;
      if (landed_valid[s])
        busy_clear[{s[1:0], landed_bucket[s]}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= '0;
    else
      busy <= (busy | busy_set) & ~busy_clear;
  end

  // REPORTS
  logic [ENTRIES-1:0] done_now;
  logic [ENTRIES-1:0] bounce_now;
  logic [ENTRIES-1:0] pair_done;
  logic [ENTRIES-1:0] rank_lower;

  always_comb begin
    done_now   = '0;
    bounce_now = '0;
    for (int s = 0; s < 4; s++) begin
      if (report_valid[s] && !report_bounce[s])
        done_now[report_entry[s]] = 1'b1;
      if (report_valid[s] && report_bounce[s])
        bounce_now[report_entry[s]] = 1'b1;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_rank_lower
    logic done_here;
    assign done_here     = report_valid[tag_slice[e]] && !report_bounce[tag_slice[e]];
    assign pair_done[e]  = done_here && report_bucket[tag_slice[e]] == tag_bucket[e];
    assign rank_lower[e] = pair_done[e] && rank[e] != 6'd0;
  end

  // HAZARD CHECK
  // A new row is written into its entry whether it goes out or is parked.
  // It is also parked when its slice has no room, so that the hash
  // partition never waits on a slice, and the later rows of its pair are
  // parked behind it.
  logic               new_row;
  logic [ENTRIES-1:0] same_pair;
  logic               pair_parked;
  logic               pair_busy;
  logic               new_dispatch;
  logic [5:0]         allocate_entry;
  logic [ENTRIES-1:0] allocate;

  assign new_row    = hash_valid && hash_ready;
  assign row_taken  = new_row;
  assign last_taken = new_row && hash_last;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_same_pair
    assign same_pair[e] = live[e] && tag_slice[e] == hash_slice && tag_bucket[e] == hash_bucket;
  end

  assign pair_parked  = |(same_pair & parked);
  assign pair_busy    = busy[{hash_slice, hash_bucket}];
  assign new_dispatch = !pair_parked && !pair_busy && dispatch_ready[hash_slice];

  always_comb begin
    allocate = '0;
    if (new_row)
      allocate[allocate_entry] = 1'b1;
  end

  // RANK OF A NEW ENTRY
  // The count of older entries of the pair is taken a cycle after the
  // allocation, from the registered match vector, less a done of the pair
  // in that cycle. The entry is no replay candidate until it is written.
  logic [ENTRIES-1:0] rank_mask;
  logic [1:0]         rank_slice;
  logic [5:0]         rank_bucket;
  logic               rank_done;
  logic [ENTRIES-1:0] rank_waiting;  // last cycle's allocation, one-hot
  logic [6:0]         rank_count;
  logic [5:0]         rank_new;

  always_ff @(posedge clk) begin
    rank_mask    <= same_pair & ~done_now;
    rank_slice   <= hash_slice;
    rank_bucket  <= hash_bucket;
    rank_waiting <= allocate;
  end

  always_comb begin
    rank_count = 7'd0;
    for (int e = 0; e < ENTRIES; e++)
      rank_count = rank_count + {6'd0, rank_mask[e]};
  end

  assign rank_done = report_valid[rank_slice] && !report_bounce[rank_slice] && report_bucket[rank_slice] == rank_bucket;
  assign rank_new  = rank_count[5:0] - {5'd0, rank_done};

  // FREE ENTRY
  // Both outcomes of this cycle's allocation are searched, so that
  // hash_valid only selects between them.
  logic [ENTRIES-1:0] allocated_now;
  logic [6:0]         free_if_taken;
  logic [6:0]         free_if_idle;
  logic               free_found;
  logic [5:0]         free_entry;

  always_comb begin
    allocated_now = '0;
    allocated_now[allocate_entry] = 1'b1;
  end

  assign free_if_taken = first_set(~(live | allocated_now));
  assign free_if_idle  = first_set(~live);
  assign free_found    = new_row ? free_if_taken[6] : free_if_idle[6];
  assign free_entry    = new_row ? free_if_taken[5:0] : free_if_idle[5:0];

  always_ff @(posedge clk) begin
    allocate_entry <= free_entry;
  end

  // REPLAY CHOICE
  // Only the oldest live entry of its pair (rank zero) whose slice has room
  // is a candidate, so a pair replays in ingress order. Candidates of
  // different pairs are taken in turn.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] candidate_upper;
  logic [ENTRIES-1:0] search;
  logic [ENTRIES-1:0] pick;
  logic               search_found;
  logic [5:0]         search_entry;
  logic [ENTRIES-1:0] above_last;    // entries after the last choice
  logic               choice_valid;
  logic [ENTRIES-1:0] choice;
  logic               choice_follows; // chosen as the next row of a run
  logic               approve_last;
  logic [ENTRIES-1:0] successor;
  logic               follow;
  logic               replay_cancel;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    assign candidate[e] = parked[e] && rank[e] == 6'd0 && !(choice_valid && choice[e]) && !rank_waiting[e] && dispatch_ready[tag_slice[e]];
  end

  assign candidate_upper = candidate & above_last;

  logic [6:0] first_upper;
  logic [6:0] first_any;

  assign first_upper  = first_set(candidate_upper);
  assign first_any    = first_set(candidate);
  assign search_found = first_any[6];
  assign search_entry = first_upper[6] ? first_upper[5:0] : first_any[5:0];

  always_comb begin
    search = '0;
    search[search_entry] = search_found;
  end

  // REPLAY CHECK
  // The chosen entry goes out when it is still parked, its pair is not busy
  // and no entry of its pair is in flight, or, as the next row of a run,
  // when the row before it was approved in the last cycle. A replay takes
  // the buffer in the next cycle, and its dispatch slot two cycles later, so
  // new rows are held off for those two cycles.
  logic [1:0]  choice_slice;
  logic [5:0]  choice_bucket;
  logic [5:0]  choice_entry;
  logic        choice_parked;
  logic        choice_blocked;
  logic        run_broken;
  logic        approve;

  always_comb begin
    choice_slice  = 2'd0;
    choice_bucket = 6'd0;
    choice_entry  = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      choice_slice  = choice_slice  | ({2{choice[e]}} & tag_slice[e]);
      choice_bucket = choice_bucket | ({6{choice[e]}} & tag_bucket[e]);
      choice_entry  = choice_entry  | ({6{choice[e]}} & e[5:0]);
    end
  end

  // The rows of a run ahead of the chosen one are in flight, so a row chosen
  // as the next of a run skips that check. It depends on the approval of the
  // row before it instead, since its rank is not zero.
  always_comb begin
    choice_blocked = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (in_flight[e] && !choice_follows && tag_slice[e] == choice_slice && tag_bucket[e] == choice_bucket)
        choice_blocked = 1'b1;
    end
  end

  assign run_broken    = choice_follows && !approve_last;
  assign choice_parked = |(choice & parked);
  assign approve       = choice_valid && choice_parked && !choice_blocked && !run_broken && !busy[{choice_slice, choice_bucket}];

  // RUN SUCCESSOR
  // The next row of a run is the parked entry of the chosen pair whose rank
  // is one higher. It is taken before the chosen entry is approved, so that
  // a run goes out one row a cycle. The chain stops when the row before was
  // not approved, and in a cycle where a replay finds its slice full. A new
  // entry's rank is not yet written and cannot match. A run also ends at a
  // row that was bounced, which heads the next run once nothing of its pair
  // is in flight, so that new keys colliding in one bucket do not send
  // doomed rows behind each insertion.
  logic [5:0] choice_rank;
  logic       chain_open;

  always_comb begin
    choice_rank = 6'd0;
    for (int e = 0; e < ENTRIES; e++)
      choice_rank = choice_rank | ({6{choice[e]}} & rank[e]);
  end

  assign chain_open = choice_valid && !run_broken && !replay_cancel;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_successor
    assign successor[e] = chain_open && parked[e] && !bounced[e] && !rank_waiting[e]
                          && tag_slice[e] == choice_slice && tag_bucket[e] == choice_bucket
                          && rank[e] == choice_rank + 6'd1;
  end

  assign follow = |successor;
  assign pick   = follow ? successor : search;

  // The search position follows the registered choice, a cycle behind the
  // pick, to keep the mask off the pick path.
  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid   <= 1'b0;
      choice_follows <= 1'b0;
      approve_last   <= 1'b0;
      above_last     <= '1;
    end else begin
      choice_valid   <= follow || search_found;
      choice_follows <= follow;
      approve_last   <= approve;
      if (choice_valid) begin
        for (int e = 0; e < ENTRIES; e++)
          above_last[e] <= |(choice & ((64'd1 << e) - 64'd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    choice <= pick;
  end

  // REPLAY READ
  logic       read_valid;
  logic [5:0] read_entry;
  logic [1:0] read_slice;
  logic [5:0] read_bucket;
  logic       read_follows;
  logic       data_valid;
  logic [5:0] data_entry;
  logic [1:0] data_slice;
  logic [5:0] data_bucket;
  logic       data_follows;
  logic       replay_dispatch;
  logic       cancel_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      data_valid  <= 1'b0;
      cancel_last <= 1'b0;
    end else begin
      read_valid  <= approve;
      data_valid  <= read_valid;
      cancel_last <= replay_cancel;
    end
  end

  always_ff @(posedge clk) begin
    read_entry   <= choice_entry;
    read_slice   <= choice_slice;
    read_bucket  <= choice_bucket;
    read_follows <= choice_follows;
    data_entry   <= read_entry;
    data_slice   <= read_slice;
    data_bucket  <= read_bucket;
    data_follows <= read_follows;
  end

  // A replay whose slice has no room by now goes back to parked. So does
  // every later row of its run, even when the slice has room again, because
  // it must not pass the row that went back.
  assign replay_cancel   = data_valid && (!dispatch_ready[data_slice] || (data_follows && cancel_last));
  assign replay_dispatch = data_valid && !replay_cancel;

  always_ff @(posedge clk) begin
    if (reset)
      hash_ready <= 1'b0;
    else
      hash_ready <= free_found && !approve && !read_valid;
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        state[e] <= FREE;
      end else if (allocate[e]) begin
        state[e] <= new_dispatch ? IN_FLIGHT : PARKED;
      end else if (approve && choice[e]) begin
        state[e] <= IN_FLIGHT;
      end else if ((replay_cancel && data_entry == e[5:0]) || bounce_now[e]) begin
        state[e] <= PARKED;
      end else if (done_now[e]) begin
        state[e] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        tag_slice[e]  <= hash_slice;
        tag_bucket[e] <= hash_bucket;
      end
      if (allocate[e])
        bounced[e] <= 1'b0;
      else if (bounce_now[e])
        bounced[e] <= 1'b1;
      if (rank_waiting[e]) begin
        rank[e] <= rank_new;
      end else if (rank_lower[e]) begin
        rank[e] <= rank[e] - 6'd1;
      end
    end
  end

  assign idle = live == '0 && busy == '0;

  // REPLAY BUFFER
  // Entry word 0 holds key bytes 0 to 31, word 1 the rest of the record.
  logic         buffer_access;
  logic [5:0]   buffer_address;
  logic [255:0] low_write;
  logic [255:0] high_write;
  logic [255:0] low_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] high_read;      // bits 255:214 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign buffer_access  = new_row || read_valid;
  assign buffer_address = read_valid ? read_entry : allocate_entry;
  assign low_write      = hash_key[255:0];
  assign high_write     = {42'd0, hash_fp, hash_value, hash_len, hash_key[383:256]};

  gbe_ram_64x256 u_buffer_low (
    .clk   (clk),
    .ce    (buffer_access),
    .we    (new_row),
    .addr  (buffer_address),
    .wdata (low_write),
    .rdata (low_read)
  );

  gbe_ram_64x256 u_buffer_high (
    .clk   (clk),
    .ce    (buffer_access),
    .we    (new_row),
    .addr  (buffer_address),
    .wdata (high_write),
    .rdata (high_read)
  );

  // DISPATCH REGISTER
  logic dispatch_load;
  logic dispatch_clock;

  assign dispatch_load = new_row || data_valid;

  gbe_icg u_icg_dispatch (
    .clk     (clk),
    .enable  (dispatch_load),
    .scan_en (scan_en),
    .gclk    (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    if (data_valid) begin
      dispatch_entry  <= data_entry;
      dispatch_replay <= !data_follows;
      dispatch_bucket <= data_bucket;
      dispatch_key    <= {high_read[127:0], low_read};
      dispatch_len    <= high_read[133:128];
      dispatch_value  <= high_read[197:134];
      dispatch_fp     <= high_read[213:198];
    end else begin
      dispatch_entry  <= allocate_entry;
      dispatch_replay <= 1'b0;
      dispatch_bucket <= hash_bucket;
      dispatch_key    <= hash_key;
      dispatch_len    <= hash_len;
      dispatch_value  <= hash_value;
      dispatch_fp     <= hash_fp;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset)
        dispatch_valid[s] <= 1'b0;
      else if (data_valid)
        dispatch_valid[s] <= replay_dispatch && data_slice == s[1:0];
      else
        dispatch_valid[s] <= new_row && new_dispatch && hash_slice == s[1:0];
    end
  end

  // CHECKS
  // The checks start once reset has held for four edges. From a random start
  // a netlist drives reports, and the reset synchronizer a random reset, for
  // the first edges. The count loads nothing but the checks, so synthesis
  // drops it.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  assign checks_armed = reset_edges == 3'd4;

  always_ff @(posedge clk) begin
    if (reset && !checks_armed)
      reset_edges <= reset_edges + 3'd1;
    else if (!checks_armed)
      reset_edges <= 3'd0;
  end

  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (reset || !checks_armed)
      report_valid[s] |-> state[report_entry[s]] == IN_FLIGHT && tag_slice[report_entry[s]] == s[1:0]);

    assert property (@(posedge clk) disable iff (reset || !checks_armed)
      start_valid[s] |-> !busy[{s[1:0], start_bucket[s]}]);

    assert property (@(posedge clk) disable iff (reset || !checks_armed)
      landed_valid[s] |-> busy[{s[1:0], landed_bucket[s]}]);
  end

  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    new_row |-> state[allocate_entry] == FREE);

  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    data_valid && data_follows |-> $past(data_valid) && $past(data_slice) == data_slice && $past(data_bucket) == data_bucket);

  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    $onehot0(pick));

  assert property (@(posedge clk) disable iff (reset || !checks_armed)
    approve && choice_follows |-> rank[choice_entry] == rank[read_entry] + 6'd1);

endmodule
