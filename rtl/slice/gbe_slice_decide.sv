// Decision stage of the slice with way allocation, last group and bucket blocks.
module gbe_slice_decide (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,

  // FROM THE COMPARE STAGE
  output logic         next_ready,
  input  logic         leave,
  input  logic [5:0]   in_entry,
  input  logic         in_replay,
  input  logic [383:0] in_key,
  input  logic [5:0]   in_len,
  input  logic [63:0]  in_value,
  input  logic [5:0]   in_bucket,
  input  logic [15:0]  in_fp,
  input  logic [255:0] in_dir,
  input  logic         in_stale,
  input  logic         in_may_spill,
  input  logic         in_awaiting,
  input  logic         in_found,
  input  logic [2:0]   in_found_way,
  input  logic         in_follow_pred,
  input  logic         in_last_hit,
  input  logic [2:0]   in_last_way,
  input  logic         deliver,
  input  logic         deliver_found,
  input  logic [2:0]   deliver_way,

  // LAST GROUP AND PREDECESSOR
  output logic         pred_valid,
  output logic [383:0] pred_key,
  output logic [5:0]   pred_len,
  output logic         last_valid,
  output logic [383:0] last_key,
  output logic [5:0]   last_len,
  output logic [2:0]   last_way,

  // SPILL ESTIMATE FOR THE HEAD ROW
  input  logic [5:0]   head_bucket,
  output logic         head_may_spill,
  output logic [1:0]   may_spill_count,

  // UNLANDED INSERTIONS
  input  logic         unlanded_a_valid,
  input  logic [5:0]   unlanded_a_bucket,
  input  logic         unlanded_b_valid,
  input  logic [5:0]   unlanded_b_bucket,
  input  logic         insert_three_units,

  // ACCUMULATOR STATE
  input  logic         acc_next_valid,
  input  logic [8:0]   acc_next_group,
  input  logic         evict,
  input  logic         evict_bank,

  // DECISION
  output logic         decide,
  output logic         dec_grouped,
  output logic         dec_insert,
  output logic         dec_forward,
  output logic         dec_read,
  output logic [8:0]   dec_group,
  output logic [63:0]  dec_value,
  output logic [383:0] dec_key,
  output logic [5:0]   dec_len,
  output logic [5:0]   dec_bucket,
  output logic [255:0] dec_dir,
  output logic [8:0]   dec_pointer,
  output logic [1:0]   dec_units,
  output logic         dec_spill,
  output logic [1:0]   dec_spill_kind,

  // PORTS
  output logic         resolve_valid,
  output logic [5:0]   resolve_entry,
  output logic         resolve_bounce,
  output logic         insert_start,
  output logic [5:0]   insert_start_bucket,

  output logic [511:0] way_valid,
  output logic         idle
);

  localparam logic [1:0] KIND_BUCKET = 2'd1;
  localparam logic [1:0] KIND_ARENA  = 2'd2;

  function automatic logic hits_unlanded(logic [5:0] bucket, logic a_valid, logic [5:0] a_bucket,
                                         logic b_valid, logic [5:0] b_bucket);
    return (a_valid && a_bucket == bucket) || (b_valid && b_bucket == bucket);
  endfunction

  // WAIT STAGE
  logic         e1_valid;
  logic [5:0]   e1_entry;
  logic         e1_replay;
  logic [383:0] e1_key;
  logic [5:0]   e1_len;
  logic [63:0]  e1_value;
  logic [5:0]   e1_bucket;
  logic [15:0]  e1_fp;
  logic [255:0] e1_dir;
  logic         e1_stale;
  logic         e1_may_spill;
  logic         e1_awaiting;
  logic         e1_found;
  logic [2:0]   e1_found_way;
  logic         e1_follow_pred;
  logic         e1_last_hit;
  logic [2:0]   e1_last_way;
  logic         e1_clk;

  // DECISION STAGE
  logic         e2_valid;
  logic [5:0]   e2_entry;
  logic         e2_replay;
  logic [383:0] e2_key;
  logic [5:0]   e2_len;
  logic [63:0]  e2_value;
  logic [5:0]   e2_bucket;
  logic [15:0]  e2_fp;
  logic [255:0] e2_dir;
  logic         e2_stale;
  logic         e2_may_spill;
  logic         e2_awaiting;
  logic         e2_found;
  logic [2:0]   e2_found_way;
  logic         e2_follow_pred;
  logic         e2_last_hit;
  logic [2:0]   e2_last_way;
  logic         e2_clk;

  logic         e1_move;
  logic         e2_ready;
  logic         hold;
  logic         e2_owner;
  logic         e1_owner;

  assign e2_ready   = e2_valid && !e2_awaiting;
  assign decide     = e2_ready && !hold;
  assign e1_move    = e1_valid && (!e2_valid || decide);
  assign next_ready = !e1_valid || e1_move;
  assign e2_owner   = e2_valid && e2_awaiting;
  assign e1_owner   = !e2_owner && e1_valid && e1_awaiting;

  gbe_icg u_icg_wait (
    .clk     (clk),
    .enable  (leave),
    .scan_en (scan_en),
    .gclk    (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_entry       <= in_entry;
    e1_replay      <= in_replay;
    e1_key         <= in_key;
    e1_len         <= in_len;
    e1_value       <= in_value;
    e1_bucket      <= in_bucket;
    e1_fp          <= in_fp;
    e1_dir         <= in_dir;
    e1_may_spill   <= in_may_spill;
    e1_follow_pred <= in_follow_pred;
    e1_last_hit    <= in_last_hit;
    e1_last_way    <= in_last_way;
  end

  gbe_icg u_icg_decide (
    .clk     (clk),
    .enable  (e1_move),
    .scan_en (scan_en),
    .gclk    (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_entry       <= e1_entry;
    e2_replay      <= e1_replay;
    e2_key         <= e1_key;
    e2_len         <= e1_len;
    e2_value       <= e1_value;
    e2_bucket      <= e1_bucket;
    e2_fp          <= e1_fp;
    e2_dir         <= e1_dir;
    e2_may_spill   <= e1_may_spill;
    e2_follow_pred <= e1_follow_pred;
    e2_last_hit    <= e1_last_hit;
    e2_last_way    <= e1_last_way;
  end

  // STAGE CONTROL AND COMPARE RESULTS
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid    <= 1'b0;
      e2_valid    <= 1'b0;
      e1_awaiting <= 1'b0;
      e2_awaiting <= 1'b0;
    end else begin
      if (leave)
        e1_valid <= 1'b1;
      else if (e1_move)
        e1_valid <= 1'b0;

      if (e1_move)
        e2_valid <= 1'b1;
      else if (decide)
        e2_valid <= 1'b0;

      if (leave) begin
        e1_awaiting  <= in_awaiting;
        e1_found     <= in_found;
        e1_found_way <= in_found_way;
      end else if (deliver && e1_owner) begin
        e1_awaiting  <= 1'b0;
        e1_found     <= deliver_found;
        e1_found_way <= deliver_way;
      end

      if (e1_move && !(deliver && e1_owner)) begin
        e2_awaiting  <= e1_awaiting;
        e2_found     <= e1_found;
        e2_found_way <= e1_found_way;
      end else if (e1_move || (deliver && e2_owner)) begin
        e2_awaiting  <= 1'b0;
        e2_found     <= deliver_found;
        e2_found_way <= deliver_way;
      end
    end
  end

  // A row is bounced for an insertion into its bucket that was unlanded in
  // any cycle from its directory read to its decision.
  always_ff @(posedge clk) begin
    if (leave)
      e1_stale <= in_stale;
    else
      e1_stale <= e1_stale || hits_unlanded(e1_bucket, unlanded_a_valid, unlanded_a_bucket, unlanded_b_valid, unlanded_b_bucket);
    if (e1_move)
      e2_stale <= e1_stale || hits_unlanded(e1_bucket, unlanded_a_valid, unlanded_a_bucket, unlanded_b_valid, unlanded_b_bucket);
    else
      e2_stale <= e2_stale || hits_unlanded(e2_bucket, unlanded_a_valid, unlanded_a_bucket, unlanded_b_valid, unlanded_b_bucket);
  end

  // DIRECTORY STATE
  logic [7:0]  valid_bits [64];
  logic [9:0]  fill;
  logic [63:0] blocked;
  logic        previous_grouped;

  for (genvar b = 0; b < 64; b++) begin : g_way_valid
    assign way_valid[8*b +: 8] = valid_bits[b];
  end

  // DECISION
  logic [7:0] bucket_valid;
  logic       is_blocked;
  logic       stale;
  logic       last_group_hit;
  logic       hit;
  logic [2:0] hit_way;
  logic [8:0] hit_group;
  logic       forward;
  logic       full;
  logic [1:0] units;
  logic       arena_full;
  logic [2:0] free_way;
  logic       bounce;
  logic       take_hit;
  logic       take_insert;
  logic       spill_bucket;
  logic       spill_arena;

  assign bucket_valid   = valid_bits[e2_bucket];
  assign is_blocked     = blocked[e2_bucket] && !e2_replay;
  assign stale          = e2_stale || hits_unlanded(e2_bucket, unlanded_a_valid, unlanded_a_bucket, unlanded_b_valid, unlanded_b_bucket);
  assign last_group_hit = e2_follow_pred ? previous_grouped : e2_last_hit;
  assign hit            = last_group_hit || (!e2_follow_pred && e2_found);
  assign hit_way        = e2_follow_pred ? last_way : (e2_last_hit ? e2_last_way : e2_found_way);
  assign hit_group      = {e2_bucket, hit_way};
  assign forward        = acc_next_valid && (acc_next_group == hit_group);
  assign full           = &bucket_valid;
  assign arena_full     = (fill + 10'(units)) > 10'd512;

  always_comb begin
    if (e2_len > 6'd32)
      units = 2'd3;
    else if (e2_len > 6'd16)
      units = 2'd2;
    else
      units = 2'd1;
  end

  always_comb begin
    free_way = 3'd0;
    for (int w = 7; w >= 0; w--)
      if (!bucket_valid[w])
        free_way = 3'(w);
  end

  assign bounce       = is_blocked || (!hit && stale);
  assign take_hit     = !bounce && hit;
  assign take_insert  = !bounce && !hit && !full && !arena_full;
  assign spill_bucket = !bounce && !hit && full;
  assign spill_arena  = !bounce && !hit && !full && arena_full;

  // The accumulator read of a new group and the write-back of the group it
  // displaces can fall on one SRAM, and a three-unit key still writes the
  // arena in the cycle that a next insertion would. Either holds the row.
  assign hold = (e2_ready && hit && !forward && evict && ((e2_bucket[0] ^ hit_way[0]) == evict_bank))
             || (e2_ready && take_insert && insert_three_units);

  assign dec_grouped    = take_hit || take_insert;
  assign dec_insert     = take_insert;
  assign dec_forward    = take_hit && forward;
  assign dec_read       = decide && take_hit && !forward;
  assign dec_group      = take_hit ? hit_group : {e2_bucket, free_way};
  assign dec_value      = e2_value;
  assign dec_key        = e2_key;
  assign dec_len        = e2_len;
  assign dec_bucket     = e2_bucket;
  assign dec_pointer    = fill[8:0];
  assign dec_units      = units;
  assign dec_spill      = spill_bucket || spill_arena;
  assign dec_spill_kind = spill_bucket ? KIND_BUCKET : KIND_ARENA;

  always_comb begin
    dec_dir = e2_dir;
    for (int w = 0; w < 8; w++)
      if (free_way == 3'(w))
        dec_dir[32*w +: 32] = {1'b1, e2_fp, fill[8:0], e2_len};
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int b = 0; b < 64; b++)
        valid_bits[b] <= 8'd0;
      fill <= 10'd0;
    end else if (decide && take_insert) begin
      valid_bits[e2_bucket][free_way] <= 1'b1;
      fill <= fill + 10'(units);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked          <= 64'd0;
      previous_grouped <= 1'b0;
    end else if (decide) begin
      previous_grouped <= dec_grouped;
      if (bounce)
        blocked[e2_bucket] <= 1'b1;
      else if (e2_replay)
        blocked[e2_bucket] <= 1'b0;
    end
  end

  // LAST GROUP
  logic last_update;
  logic last_clk;

  assign last_update = decide && dec_grouped;

  gbe_icg u_icg_last (
    .clk     (clk),
    .enable  (last_update),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_key <= e2_key;
    last_len <= e2_len;
    last_way <= dec_group[2:0];
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      last_valid <= 1'b0;
    else if (last_update)
      last_valid <= 1'b1;
  end

  // PREDECESSOR
  assign pred_valid = e1_valid || e2_valid;
  assign pred_key   = e1_valid ? e1_key : e2_key;
  assign pred_len   = e1_valid ? e1_len : e2_len;

  // SPILL ESTIMATE
  // At most three undecided rows are ahead of a row entering the compare
  // stage, each taking at most one way and three units. A row can spill
  // only if that many could fill its bucket or the arena.
  logic [7:0] head_valid;
  logic [3:0] head_ways;

  assign head_valid = valid_bits[head_bucket];

  always_comb begin
    head_ways = 4'd0;
    for (int w = 0; w < 8; w++)
      head_ways = head_ways + 4'(head_valid[w]);
  end

  assign head_may_spill  = (head_ways > 4'd4) || (fill > 10'd500);
  assign may_spill_count = 2'(e1_valid && e1_may_spill) + 2'(e2_valid && e2_may_spill);

  // RESOLVE AND INSERT REPORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      insert_start  <= 1'b0;
    end else begin
      resolve_valid <= decide;
      insert_start  <= decide && take_insert;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      resolve_entry       <= e2_entry;
      resolve_bounce      <= bounce;
      insert_start_bucket <= e2_bucket;
    end
  end

  assign idle = !e1_valid && !e2_valid;

endmodule
