// Slice input register and eight-row input queue with directory read issue.
module gbe_slice_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // DISPATCH
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [5:0]   dispatch_entry,
  input  logic         dispatch_replay,
  input  logic [383:0] dispatch_key,
  input  logic [5:0]   dispatch_len,
  input  logic [63:0]  dispatch_value,
  input  logic [5:0]   dispatch_bucket,
  input  logic [15:0]  dispatch_fp,
  input  logic         open,             // slice cleared and not draining

  // DIRECTORY READ ISSUE
  input  logic         issue_allow,
  output logic         issue_fire,
  output logic [5:0]   issue_bucket,
  output logic         head_issued,      // head row has its directory word arriving now
  output logic [5:0]   issued_bucket,
  output logic [15:0]  issued_fp,
  output logic [5:0]   issued_len,
  input  logic         pop,              // head row moves to the compare stage
  output logic         empty,

  // HEAD ROW
  output logic [5:0]   head_entry,
  output logic         head_replay,
  output logic [383:0] head_key,
  output logic [5:0]   head_len,
  output logic [63:0]  head_value,
  output logic [5:0]   head_bucket,
  output logic [15:0]  head_fp
);

  localparam int DEPTH = 8;

  // INPUT REGISTER
  logic         in_valid;
  logic [5:0]   in_entry;
  logic         in_replay;
  logic [383:0] in_key;
  logic [5:0]   in_len;
  logic [63:0]  in_value;
  logic [5:0]   in_bucket;
  logic [15:0]  in_fp;
  logic         in_clk;

  gbe_icg u_icg_in (
    .clk     (clk),
    .enable  (dispatch_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= dispatch_valid;
  end

  always_ff @(posedge in_clk) begin
    in_entry  <= dispatch_entry;
    in_replay <= dispatch_replay;
    in_key    <= dispatch_key;
    in_len    <= dispatch_len;
    in_value  <= dispatch_value;
    in_bucket <= dispatch_bucket;
    in_fp     <= dispatch_fp;
  end

  // POINTERS
  logic [3:0] head;                     // bit 3 is the wrap bit
  logic [3:0] tail;
  logic [3:0] count;

  assign count = tail - head;
  assign empty = (count == 4'd0) && !in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      if (in_valid)
        tail <= tail + 4'd1;
      if (pop)
        head <= head + 4'd1;
    end
  end

  // ENTRIES
  logic [5:0]   q_entry  [DEPTH];
  logic         q_replay [DEPTH];
  logic [383:0] q_key    [DEPTH];
  logic [5:0]   q_len    [DEPTH];
  logic [63:0]  q_value  [DEPTH];
  logic [5:0]   q_bucket [DEPTH];
  logic [15:0]  q_fp     [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         write;
    logic         entry_clk;
    logic [5:0]   entry;
    logic         replay;
    logic [383:0] key;
    logic [5:0]   len;
    logic [63:0]  value;
    logic [5:0]   bucket;
    logic [15:0]  fp;

    assign write = in_valid && (tail[2:0] == i[2:0]);

    gbe_icg u_icg (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry  <= in_entry;
      replay <= in_replay;
      key    <= in_key;
      len    <= in_len;
      value  <= in_value;
      bucket <= in_bucket;
      fp     <= in_fp;
    end

    assign q_entry[i]  = entry;
    assign q_replay[i] = replay;
    assign q_key[i]    = key;
    assign q_len[i]    = len;
    assign q_value[i]  = value;
    assign q_bucket[i] = bucket;
    assign q_fp[i]     = fp;
  end

  assign head_entry  = q_entry[head[2:0]];
  assign head_replay = q_replay[head[2:0]];
  assign head_key    = q_key[head[2:0]];
  assign head_len    = q_len[head[2:0]];
  assign head_value  = q_value[head[2:0]];
  assign head_bucket = q_bucket[head[2:0]];
  assign head_fp     = q_fp[head[2:0]];

  // ISSUE
  // A row is issued ahead of the one in the directory read on the guess
  // that the latter moves on. When it does not, the younger read is dropped
  // and the head row reads the directory again. Whether the head row is in
  // the read is kept in a flip-flop to shorten the address path.
  logic       issued_head;
  logic [3:0] next_head;
  logic [3:0] after_head;
  logic [3:0] next_index;
  logic       from_input;
  logic       available;

  assign head_issued = issued_head;
  assign after_head  = head + 4'd1;
  assign next_index  = issued_head ? after_head : head;
  assign from_input  = issued_head ? (after_head == tail) : (head == tail);
  assign available   = !from_input || in_valid;
  assign issue_fire  = available && issue_allow;
  assign next_head   = pop ? after_head : head;

  always_comb begin
    if (from_input)
      issue_bucket = in_bucket;
    else if (issued_head)
      issue_bucket = q_bucket[after_head[2:0]];
    else
      issue_bucket = q_bucket[head[2:0]];
  end

  always_ff @(posedge clk) begin
    if (rst)
      issued_head <= 1'b0;
    else
      issued_head <= issue_fire && (next_index == next_head);
  end

  // The fields that meet the directory word are kept from the issue, so the
  // fingerprint compare starts from flip-flops.
  always_ff @(posedge clk) begin
    if (issue_fire) begin
      issued_bucket <= issue_bucket;
      issued_fp     <= from_input ? in_fp  : q_fp[next_index[2:0]];
      issued_len    <= from_input ? in_len : q_len[next_index[2:0]];
    end
  end

  // READY
  // The top registers dispatch_valid, so a row can still arrive two cycles
  // after ready falls. A row may be on the port for each of the last two
  // cycles of ready, and one more for the ready being set now. They are
  // counted against the free entries, without credit for rows leaving.
  logic       ready_before;
  logic [4:0] committed;

  assign committed = {1'b0, count} + 5'(in_valid) + 5'(ready_before) + 5'(dispatch_ready) + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_ready <= 1'b0;
      ready_before   <= 1'b0;
    end else begin
      dispatch_ready <= open && (committed <= 5'(DEPTH));
      ready_before   <= dispatch_ready;
    end
  end

endmodule
