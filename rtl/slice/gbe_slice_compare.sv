// Fingerprint compare, last-group match and arena key compare of the slice.
module gbe_slice_compare #(
  parameter int COMPARE_BYTES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // HEAD ROW AND ITS DIRECTORY WORD
  input  logic         head_issued,
  input  logic         accept_allow,
  output logic         pop,
  input  logic [5:0]   head_entry,
  input  logic         head_replay,
  input  logic [383:0] head_key,
  input  logic [5:0]   head_len,
  input  logic [63:0]  head_value,
  input  logic [5:0]   head_bucket,
  input  logic [15:0]  head_fp,
  input  logic [5:0]   issued_bucket,    // head row's copies from the issue
  input  logic [15:0]  issued_fp,
  input  logic [5:0]   issued_len,
  input  logic         head_may_spill,
  input  logic [255:0] dir_rdata,

  // UNLANDED INSERTIONS
  input  logic         unlanded_a_valid,
  input  logic [5:0]   unlanded_a_bucket,
  input  logic         unlanded_b_valid,
  input  logic [5:0]   unlanded_b_bucket,

  // LAST GROUP AND PREDECESSOR
  input  logic         pred_valid,
  input  logic [383:0] pred_key,
  input  logic [5:0]   pred_len,
  input  logic         last_valid,
  input  logic [383:0] last_key,
  input  logic [5:0]   last_len,
  input  logic [2:0]   last_way,

  // ARENA
  input  logic         arena_blocked,
  output logic         arena_read,
  output logic [7:0]   arena_addr0,
  output logic [7:0]   arena_addr1,
  input  logic [127:0] arena_rdata0,
  input  logic [127:0] arena_rdata1,

  // HANDOFF TO THE WAIT STAGE
  input  logic         next_ready,
  output logic         leave,
  output logic [5:0]   out_entry,
  output logic         out_replay,
  output logic [383:0] out_key,
  output logic [5:0]   out_len,
  output logic [63:0]  out_value,
  output logic [5:0]   out_bucket,
  output logic [15:0]  out_fp,
  output logic [255:0] out_dir,
  output logic         out_stale,
  output logic         out_may_spill,
  output logic         out_awaiting,
  output logic         out_found,
  output logic [2:0]   out_found_way,
  output logic         out_follow_pred,
  output logic         out_last_hit,
  output logic [2:0]   out_last_way,

  // RESULT OF THE KEY COMPARE
  output logic         deliver,
  output logic         deliver_found,
  output logic [2:0]   deliver_way,

  output logic         stage_may_spill,
  output logic         idle
);

  localparam int CB         = COMPARE_BYTES;
  localparam int MAX_CHUNKS = (48 + CB - 1) / CB;

  function automatic int unit_of(int chunk);
    return (CB * chunk) / 16;
  endfunction

  function automatic int offset_of(int chunk);
    return CB * chunk - 16 * unit_of(chunk);
  endfunction

  function automatic logic [2:0] lowest(logic [7:0] mask);
    logic [2:0] way;
    way = 3'd0;
    for (int w = 7; w >= 0; w--)
      if (mask[w])
        way = 3'(w);
    return way;
  endfunction

  function automatic logic hits_unlanded(logic [5:0] bucket, logic a_valid, logic [5:0] a_bucket,
                                         logic b_valid, logic [5:0] b_bucket);
    return (a_valid && a_bucket == bucket) || (b_valid && b_bucket == bucket);
  endfunction

  // FINGERPRINT COMPARE
  logic [7:0] candidates;

  always_comb begin
    for (int w = 0; w < 8; w++)
      candidates[w] = dir_rdata[32*w+31] && (dir_rdata[32*w+15 +: 16] == issued_fp) && (dir_rdata[32*w +: 6] == issued_len);
  end

  // COMPARE STAGE
  logic         c_valid;
  logic         c_first;
  logic [5:0]   c_entry;
  logic         c_replay;
  logic [383:0] c_key;
  logic [5:0]   c_len;
  logic [63:0]  c_value;
  logic [5:0]   c_bucket;
  logic [15:0]  c_fp;
  logic [255:0] c_dir;
  logic         c_stale;
  logic         c_may_spill;
  logic         c_found;
  logic [2:0]   c_found_way;
  logic         c_clk;

  gbe_icg u_icg_stage (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_entry     <= head_entry;
    c_replay    <= head_replay;
    c_key       <= head_key;
    c_len       <= head_len;
    c_value     <= head_value;
    c_bucket    <= head_bucket;
    c_fp        <= head_fp;
    c_dir       <= dir_rdata;
    c_may_spill <= head_may_spill;
    c_found     <= (issued_len == 6'd0) && (candidates != 8'd0);
    c_found_way <= lowest(candidates);
  end

  // LAST GROUP MATCH
  // The predecessor is the row just ahead, not yet decided. A row with its
  // key follows its outcome at the decision, so a row behind an insertion of
  // the same key hits the new group. Both matches are taken in the first
  // cycle only, while the predecessor is still the row in the stage ahead.
  logic       equal_pred;
  logic       equal_last;
  logic       follow_pred;
  logic       last_hit;
  logic [2:0] last_hit_way;
  logic       fast;
  logic       saved_follow_pred;
  logic       saved_last_hit;
  logic [2:0] saved_last_way;

  assign equal_pred   = pred_valid && (pred_len == c_len) && (pred_key == c_key);
  assign equal_last   = last_valid && (last_len == c_len) && (last_key == c_key);
  assign follow_pred  = c_first ? equal_pred : saved_follow_pred;
  assign last_hit     = c_first ? equal_last : saved_last_hit;
  assign last_hit_way = c_first ? last_way : saved_last_way;
  assign fast         = follow_pred || last_hit;

  always_ff @(posedge clk) begin
    if (c_first) begin
      saved_follow_pred <= equal_pred;
      saved_last_hit    <= equal_last;
      saved_last_way    <= last_way;
    end
  end

  // SEQUENCER
  // Candidates are read in way order, every chunk of one before the next.
  // The row leaves with the last read of its first candidate, and later
  // candidates are read on its behalf while it waits at the decision.
  logic [7:0] seq_mask;
  logic [1:0] seq_chunk;
  logic [8:0] seq_unit;                 // first unit of the next read
  logic [2:0] seq_way;
  logic [1:0] chunks;
  logic [7:0] current;
  logic [7:0] rest;
  logic [2:0] current_way;
  logic       last_chunk;
  logic       suppress;
  logic       issue;
  logic       no_reads;
  logic [7:0] mask_after;
  logic       seq_free;

  always_comb begin
    if ({1'b0, c_len} > 7'(2 * CB))
      chunks = 2'd3;
    else if ({1'b0, c_len} > 7'(CB))
      chunks = 2'd2;
    else if (c_len != 6'd0)
      chunks = 2'd1;
    else
      chunks = 2'd0;
  end

  assign current     = seq_mask & (~seq_mask + 8'd1);
  assign rest        = seq_mask & ~current;
  assign current_way = seq_way;
  assign last_chunk  = (seq_chunk == chunks - 2'd1);
  assign suppress    = c_valid && fast;
  assign no_reads    = (seq_mask == 8'd0) || fast;
  assign issue       = (seq_mask != 8'd0) && !suppress && !arena_blocked && (!(c_valid && last_chunk) || next_ready);
  assign leave       = c_valid && next_ready && (no_reads || (issue && last_chunk));

  always_comb begin
    if (suppress)
      mask_after = 8'd0;
    else if (issue && last_chunk)
      mask_after = rest;
    else
      mask_after = seq_mask;
  end

  assign seq_free = (mask_after == 8'd0);
  assign pop      = head_issued && (!c_valid || leave) && seq_free && accept_allow;

  // COMPARE PIPELINE
  logic                 p_valid;
  logic                 p_swap;
  logic [1:0]           p_chunk;
  logic                 p_first;
  logic                 p_last;
  logic                 p_last_candidate;
  logic [2:0]           p_way;
  logic [8*CB-1:0]      p_expected;
  logic [CB-1:0]        p_mask;
  logic                 pending;
  logic                 chunk_equal_so_far;
  logic [8*CB-1:0]      chunk_key;
  logic [CB-1:0]        chunk_mask;
  logic [8:0]           unit;
  logic                 p_clk;

  // The unit and way of the next read are kept in flip-flops, so the arena
  // address leaves a register. They are worked out a cycle ahead, from the
  // directory word as it arrives or from the copy held here.
  logic [2:0] next_way;
  logic [8:0] next_pointer;
  logic [8:0] step;

  assign next_way = pop ? lowest(candidates) : lowest(rest);

  always_comb begin
    next_pointer = 9'd0;
    for (int w = 0; w < 8; w++)
      if (next_way == 3'(w))
        next_pointer = pop ? dir_rdata[32*w+6 +: 9] : c_dir[32*w+6 +: 9];
  end

  always_comb begin
    step = 9'd0;
    for (int k = 0; k < MAX_CHUNKS - 1; k++)
      if (seq_chunk == 2'(k))
        step = 9'(unit_of(k + 1) - unit_of(k));
  end

  assign unit = seq_unit;

  always_ff @(posedge clk) begin
    if (pop || (issue && last_chunk)) begin
      seq_way  <= next_way;
      seq_unit <= next_pointer;
    end else if (issue) begin
      seq_unit <= seq_unit + step;
    end
  end

  assign arena_read  = issue;
  assign arena_addr1 = unit[8:1];
  assign arena_addr0 = unit[8:1] + 8'(unit[0]);

  always_comb begin
    chunk_key  = '0;
    chunk_mask = '0;
    for (int k = 0; k < MAX_CHUNKS; k++)
      if (seq_chunk == 2'(k))
        for (int j = 0; j < CB; j++)
          if (CB * k + j < 48) begin
            chunk_key[8*j +: 8] = c_key[8*(CB*k+j) +: 8];
            chunk_mask[j]       = (7'(CB * k + j) < {1'b0, c_len});
          end
  end

  gbe_icg u_icg_compare (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_swap           <= unit[0];
    p_chunk          <= seq_chunk;
    p_first          <= (seq_chunk == 2'd0);
    p_last           <= last_chunk;
    p_last_candidate <= (rest == 8'd0);
    p_way            <= current_way;
    p_expected       <= chunk_key;
    p_mask           <= chunk_mask;
  end

  // KEY COMPARE
  logic [255:0]    window;
  logic [8*CB-1:0] aligned;
  logic [CB-1:0]   byte_equal;
  logic            chunk_equal;
  logic            candidate_equal;

  assign window = p_swap ? {arena_rdata0, arena_rdata1} : {arena_rdata1, arena_rdata0};

  always_comb begin
    aligned = '0;
    for (int k = 0; k < MAX_CHUNKS; k++)
      if (p_chunk == 2'(k))
        for (int j = 0; j < CB; j++)
          if (offset_of(k) + j < 32)
            aligned[8*j +: 8] = window[8*(offset_of(k)+j) +: 8];
  end

  always_comb begin
    for (int j = 0; j < CB; j++)
      byte_equal[j] = !p_mask[j] || (aligned[8*j +: 8] == p_expected[8*j +: 8]);
  end

  assign chunk_equal     = &byte_equal;
  assign candidate_equal = chunk_equal && (p_first || chunk_equal_so_far);
  assign deliver         = p_valid && p_last && pending && (candidate_equal || p_last_candidate);
  assign deliver_found   = candidate_equal;
  assign deliver_way     = p_way;

  // SEQUENCER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid            <= 1'b0;
      c_first            <= 1'b0;
      c_stale            <= 1'b0;
      seq_mask           <= 8'd0;
      seq_chunk          <= 2'd0;
      p_valid            <= 1'b0;
      pending            <= 1'b0;
      chunk_equal_so_far <= 1'b0;
    end else begin
      p_valid <= issue;
      pending <= (pending && !deliver) || (issue && c_valid);

      if (p_valid)
        chunk_equal_so_far <= candidate_equal;

      if (pop) begin
        c_valid   <= 1'b1;
        c_first   <= 1'b1;
        c_stale   <= hits_unlanded(issued_bucket, unlanded_a_valid, unlanded_a_bucket, unlanded_b_valid, unlanded_b_bucket);
        seq_mask  <= (issued_len != 6'd0) ? candidates : 8'd0;
        seq_chunk <= 2'd0;
      end else begin
        if (leave)
          c_valid <= 1'b0;
        c_first <= 1'b0;
        c_stale <= out_stale;
        // A result while a row sits here belongs to the row before it.
        if (deliver && !c_valid)
          seq_mask <= 8'd0;
        else
          seq_mask <= mask_after;
        if (issue)
          seq_chunk <= last_chunk ? 2'd0 : seq_chunk + 2'd1;
      end
    end
  end

  // HANDOFF
  assign out_entry       = c_entry;
  assign out_replay      = c_replay;
  assign out_key         = c_key;
  assign out_len         = c_len;
  assign out_value       = c_value;
  assign out_bucket      = c_bucket;
  assign out_fp          = c_fp;
  assign out_dir         = c_dir;
  assign out_stale       = c_stale || hits_unlanded(c_bucket, unlanded_a_valid, unlanded_a_bucket, unlanded_b_valid, unlanded_b_bucket);
  assign out_may_spill   = c_may_spill;
  assign out_awaiting    = !no_reads;
  assign out_found       = c_found;
  assign out_found_way   = c_found_way;
  assign out_follow_pred = follow_pred;
  assign out_last_hit    = last_hit && !follow_pred;
  assign out_last_way    = last_hit_way;

  assign stage_may_spill = c_valid && c_may_spill;
  assign idle            = !c_valid && (seq_mask == 8'd0) && !p_valid;

endmodule
