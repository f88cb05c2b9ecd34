// Ingress register, skid buffer and stream gate of the hash partition.
module gbe_hash_skid (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  input  logic [511:0] in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,
  input  logic         cfg_load,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_last
);

  // STATE
  logic         stream_open;
  logic         ingress_valid;
  logic         skid_valid;
  logic [7:0]   skid_head;      // copies of skid_valid, one per 64-bit lane of the beat
  logic [511:0] ingress_data;
  logic         ingress_last;
  logic [511:0] skid_data;
  logic         skid_last;

  // HANDSHAKE
  // The skid holds the older beat whenever both are valid. in_tready is low
  // whenever the skid is full, so the ingress register only holds a beat in
  // cycles where no new beat can arrive.
  logic accept;
  logic skid_load;
  logic ingress_leaves;
  logic stream_open_next;
  logic skid_valid_next;

  assign accept         = in_tready & in_tvalid;
  assign skid_load      = in_tready & ingress_valid & ~beat_ready;
  assign ingress_leaves = beat_ready & ~skid_valid;

  assign stream_open_next = cfg_load | (stream_open & ~(accept & in_tlast));
  assign skid_valid_next  = skid_load | (skid_valid & ~beat_ready);

  // The beat registers leave reset a cycle after in_tready falls, so a beat
  // taken in the cycle the reset arrives is held like any row in flight and
  // no beat is ever taken by logic that is in reset.
  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= rst_sync;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      stream_open <= 1'b0;
      in_tready   <= 1'b0;
    end else begin
      stream_open <= stream_open_next;
      in_tready   <= stream_open_next & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_held) begin
      ingress_valid <= 1'b0;
      skid_valid    <= 1'b0;
      skid_head     <= '0;
    end else begin
      ingress_valid <= in_tready ? in_tvalid : (ingress_valid & ~ingress_leaves);
      skid_valid    <= skid_valid_next;
      skid_head     <= {8{skid_valid_next}};
    end
  end

  // INGRESS REGISTER
  logic ingress_clk;

  gbe_icg u_ingress_icg (
    .clk     (clk),
    .enable  (in_tready),
    .scan_en (scan_en),
    .gclk    (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_data <= in_tdata;
    ingress_last <= in_tlast;
  end

  // SKID REGISTER
  logic skid_clk;

  gbe_icg u_skid_icg (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ingress_data;
    skid_last <= ingress_last;
  end

  // HEAD OF LINE
  // The select of the 512-bit head mux comes from eight copies of skid_valid
  // to avoid one flop driving every bit through a deep buffer tree.
  assign beat_valid = (skid_valid | ingress_valid) & ~reset_held;
  assign beat_last  = skid_valid ? skid_last : ingress_last;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      beat_data[64 * lane +: 64] = skid_head[lane] ? skid_data[64 * lane +: 64] : ingress_data[64 * lane +: 64];
    end
  end

endmodule
