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
  logic [521:0] incoming;
  logic [521:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clock;

  assign incoming = b_ready ? {SLICE_B, b_len, b_kind, b_payload, b_key}
                            : {SLICE_A, a_len, a_kind, a_payload, a_key};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_load[i] = push && (write_pointer == i[0]);

    gbe_icg u_icg (
      .clk     (clk),
      .enable  (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry[i] <= incoming;
    end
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
  assign beat_valid = count != 2'd0;
  assign beat_data  = entry[read_pointer][511:0];
  assign beat_user  = entry[read_pointer][521:512];
  assign empty      = count == 2'd0;

endmodule
