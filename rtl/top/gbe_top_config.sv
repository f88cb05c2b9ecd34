// Configuration handshake from the ring registers into the core.
module gbe_top_config (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [63:0] ring_config,     // register fields, ring clock

  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        fetch,           // level: take the configuration
  output logic        taken,           // pulse: cfg_* updated this cycle
  output logic [47:0] cfg_key_map,
  output logic        cfg_len_mode,
  output logic [5:0]  cfg_len_fixed,
  output logic [5:0]  cfg_len_index,
  output logic [2:0]  cfg_value_lane
);

  // RING SIDE
  // The copy is frozen from the acknowledge until the request falls, so the
  // core can take it on any cycle in between.
  logic        request;
  logic        request_ring;
  logic        acknowledge;
  logic        copy_load;
  logic        copy_clock;
  logic [63:0] copy;

  gbe_sync u_sync_request (
    .clk (ring_clk),
    .rst (ring_reset),
    .d   (request),
    .q   (request_ring)
  );

  assign copy_load = !ring_reset && request_ring && !acknowledge;

  gbe_icg u_icg_copy (
    .clk     (ring_clk),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy <= ring_config;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_ring;
  end

  // CORE SIDE
  // The acknowledge synchronizer is not reset, so that across a core reset
  // of any length the core still knows whether the ring side holds an
  // acknowledge, and raises a new request only once the ring side has
  // dropped it. A core reset clears the request and the taken pulse, which
  // the ring side follows like any fall of the request.
  logic acknowledge_core;
  logic capture;
  logic capture_clock;

  gbe_sync u_sync_acknowledge (
    .clk (clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  assign capture = request && acknowledge_core;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
      taken   <= 1'b0;
    end else begin
      if (fetch && !taken && !acknowledge_core)
        request <= 1'b1;
      else if (capture)
        request <= 1'b0;
      taken <= capture;
    end
  end

  gbe_icg u_icg_capture (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    {cfg_value_lane, cfg_len_index, cfg_len_fixed, cfg_len_mode, cfg_key_map} <= copy;
  end

endmodule
