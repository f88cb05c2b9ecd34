// Reset synchronizers and the synchronous reset tree of both clock domains.
module gbe_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       hash_reset,
  output logic [3:0] slice_reset,
  output logic       core_reset,
  output logic       ring_reset,
  output logic       ring_reset_core   // ring_reset in the core domain
);

  // CORE DOMAIN
  // The raw pin enters on d because the scan flops have no asynchronous
  // reset. Assertion is therefore seen two to three cycles after the pin.
  logic core_released;
  logic core_reset_root;

  gbe_sync u_sync_core (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_released)
  );

  always_ff @(posedge clk) begin
    core_reset_root <= !core_released;
  end

  always_ff @(posedge clk) begin
    hash_reset  <= core_reset_root;
    slice_reset <= {4{core_reset_root}};
    core_reset  <= core_reset_root;
  end

  // RING DOMAIN
  logic ring_released;

  gbe_sync u_sync_ring (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_released)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_released;
  end

  // RING RESET IN THE CORE DOMAIN
  // The core side of the status snapshot's handshake is reset with the ring
  // side, not by the core reset. This copy of
  // ring_reset, two to three core cycles behind it, asserts after the ring
  // side has entered its reset and releases after the ring side has left it.
  gbe_sync u_sync_ring_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

endmodule
