// First-level result merge of two slices into a two-beat queue.
module gbe_top_merge_pair #(
  parameter logic [1:0] SLICE_A = 2'd0,
  parameter logic [1:0] SLICE_B = 2'd2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         a_valid,
  output logic         a_ready,
  input  logic [383:0] a_key,
  input  logic [5:0]   a_len,
  input  logic [1:0]   a_kind,
  input  logic [127:0] a_payload,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [383:0] b_key,
  input  logic [5:0]   b_len,
  input  logic [1:0]   b_kind,
  input  logic [127:0] b_payload,

  output logic         beat_valid,
  input  logic         beat_pop,
  output logic [511:0] beat_data,    // out_tdata layout
  output logic [9:0]   beat_user,    // out_tuser layout
  output logic         empty
);

  // GRANT
  // The ready to each slice leaves a flop, so a grant is decided a cycle
  // ahead and the queue keeps room for the beat that may follow it.
  logic       push;
  logic       prefer_b;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       room_next;

  assign push       = (a_valid && a_ready) || (b_valid && b_ready);
  assign count_next = count + {1'b0, push} - {1'b0, beat_pop};
  assign room_next  = count_next != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_ready  <= 1'b0;
      b_ready  <= 1'b0;
      prefer_b <= 1'b0;
    end else begin
      a_ready <= room_next && a_valid && !(b_valid && prefer_b);
      b_ready <= room_next && b_valid && !(a_valid && !prefer_b);
      if (a_valid && b_valid && push)
        prefer_b <= a_ready;
    end
  end

  // QUEUE
  logic [520:0] incoming;       // {from slice B, len, kind, payload, key}
  logic [520:0] entry0;
  logic [520:0] entry1;
  logic         write_pointer;
  logic         read_pointer;
  logic         entry0_clock;
  logic         entry1_clock;

  assign incoming = b_ready ? {1'b1, b_len, b_kind, b_payload, b_key}
                            : {1'b0, a_len, a_kind, a_payload, a_key};

  gbe_icg u_icg_entry0 (
    .clk     (clk),
    .enable  (push && !write_pointer),
    .scan_en (scan_en),
    .gclk    (entry0_clock)
  );

  gbe_icg u_icg_entry1 (
    .clk     (clk),
    .enable  (push && write_pointer),
    .scan_en (scan_en),
    .gclk    (entry1_clock)
  );

  always_ff @(posedge entry0_clock) begin
    entry0 <= incoming;
  end

  always_ff @(posedge entry1_clock) begin
    entry1 <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= !write_pointer;
      if (beat_pop)
        read_pointer <= !read_pointer;
    end
  end

  // OUTPUT
  logic [520:0] head;

  assign beat_valid = count != 2'd0;
  assign head       = read_pointer ? entry1 : entry0;
  assign beat_data  = head[511:0];
  assign beat_user  = {head[520] ? SLICE_B : SLICE_A, head[519:512]};
  assign empty      = count == 2'd0;

endmodule
