// Status counters and their snapshot across to the ring clock.
module gbe_top_status (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        row_taken,
  input  logic        sent,
  input  logic [1:0]  sent_kind,
  input  logic        sent_last,
  input  logic        stream_open,
  input  logic        draining,

  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_reset_core,   // ring_reset in the core domain
  output logic [1:0]  ring_status,
  output logic [31:0] ring_rows,
  output logic [15:0] ring_groups,
  output logic [15:0] ring_spill_bucket,
  output logic [15:0] ring_streams
);

  localparam logic [1:0] KIND_GROUP  = 2'd0;
  localparam logic [1:0] KIND_BUCKET = 2'd1;

  // COUNTERS
  logic [31:0] rows;
  logic [15:0] groups;
  logic [15:0] spill_bucket;
  logic [15:0] streams;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows         <= '0;
      groups       <= '0;
      spill_bucket <= '0;
      streams      <= '0;
    end else begin
      if (row_taken)
        rows <= rows + 32'd1;
      if (sent && sent_kind == KIND_GROUP)
        groups <= groups + 16'd1;
      if (sent && sent_kind == KIND_BUCKET)
        spill_bucket <= spill_bucket + 16'd1;
      if (sent && sent_last)
        streams <= streams + 16'd1;
    end
  end

  // HOLDING REGISTER
  // The holding register is not reset, so that a copy taken while the core
  // is in reset still shows the last snapshot. Both sides of the handshake
  // are reset by the ring reset alone; the core reset only pauses the core
  // side, so that after a core reset of any length both sides still agree
  // on the open request and hold is reloaded only once the ring side has
  // copied it.
  logic        request_toggle;
  logic        acknowledge_core;
  logic        hold_load;
  logic        hold_clock;
  logic [81:0] hold;
  logic        acknowledge_toggle;

  gbe_sync u_sync_acknowledge (
    .clk (clk),
    .rst (ring_reset_core),
    .d   (acknowledge_toggle),
    .q   (acknowledge_core)
  );

  assign hold_load = !core_reset && !ring_reset_core && acknowledge_core == request_toggle;

  gbe_icg u_icg_hold (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= {draining, stream_open, streams, spill_bucket, groups, rows};
  end

  always_ff @(posedge clk) begin
    if (ring_reset_core)
      request_toggle <= 1'b0;
    else if (hold_load)
      request_toggle <= !request_toggle;
  end

  // RING COPY
  logic        request_ring;
  logic        copy_load;
  logic        copy_clock;
  logic [81:0] copy;

  gbe_sync u_sync_request (
    .clk (ring_clk),
    .rst (ring_reset),
    .d   (request_toggle),
    .q   (request_ring)
  );

  assign copy_load = ring_reset || request_ring != acknowledge_toggle;

  gbe_icg u_icg_copy (
    .clk     (ring_clk),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (ring_reset)
      copy <= '0;
    else
      copy <= hold;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      acknowledge_toggle <= 1'b0;
    else
      acknowledge_toggle <= request_ring;
  end

  assign {ring_status, ring_streams, ring_spill_bucket, ring_groups, ring_rows} = copy;

endmodule
