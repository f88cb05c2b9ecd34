// Configuration handshake from the ring registers into the core.
module gbe_top_config (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [63:0] ring_config,     // register fields, ring clock

  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_core, // ring_reset in the core domain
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
  // The request and the acknowledge synchronizer are reset with the ring
  // side, by the ring reset, and not by the core reset, so that a core reset
  // never makes the core take the acknowledge of a request that it has
  // forgotten. A handshake open at a core reset completes; its taken pulse
  // is held back, and the next fetch starts a new one.
  logic acknowledge_core;
  logic capture;
  logic capture_clock;

  gbe_sync u_sync_acknowledge (
    .clk (clk),
    .rst (ring_reset_core),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  assign capture = request && acknowledge_core;

  always_ff @(posedge clk) begin
    if (ring_reset_core)
      request <= 1'b0;
    else if (fetch && !taken && !acknowledge_core)
      request <= 1'b1;
    else if (capture)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (core_reset || ring_reset_core)
      taken <= 1'b0;
    else
      taken <= capture;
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
