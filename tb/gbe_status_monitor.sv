// Ring handshakes of the status snapshot and the configuration, checked inside the engine.
module gbe_status_monitor (
  input  logic         clk,
  input  logic         ring_clk,

  // STATUS SNAPSHOT
  input  logic [127:0] hold,
  input  logic         hold_clock,             // gated clock of the holding register
  input  logic         request_toggle,
  input  logic         request_sync_reset,
  input  logic         request_ring,
  input  logic         copy_load,
  input  logic         ring_reset,

  // CONFIGURATION
  input  logic         acknowledge,
  input  logic [127:0] config_copy,
  input  logic         config_copy_clock,
  input  logic         acknowledge_sync_reset,
  input  logic         acknowledge_core,
  input  logic         capture
);

  localparam int NONE = -1;                    // synchronizer at its reset value
  localparam int DEPTH = 1024;                 // generations kept

  int      errors = 0;
  int      copies = 0;
  int      captures = 0;
  realtime least_copy_age = -1.0;
  realtime least_capture_age = -1.0;

  // Built with STATUS_UNIT_BENCH, the monitor checks the status snapshot
  // alone, prints its first breaches and leaves the count and the figures to
  // the unit bench of gbe_top_status, which has no chives_gbe_tb to report to.
  function automatic void fault(string message);
    errors++;
`ifdef STATUS_UNIT_BENCH
    if (errors <= 20)
      $display("ERROR handshake monitor: %s", message);
`else
    chives_gbe_tb.fail({"handshake monitor: ", message});
`endif
  endfunction

  function automatic longint in_ps(realtime value);
    return longint'(value / 1ps);
  endfunction

  // -1 where nothing was measured
  function automatic longint least_in_ps(realtime value);
    return value < 0.0 ? -1 : in_ps(value);
  endfunction

  // RING CLOCK PERIOD
  realtime ring_edge_at = -1.0;
  realtime ring_period = 0.0;

  // REQUEST TOGGLES
  // Every change of the toggle, a reset included, starts a generation. The
  // synchronizer's stages are followed by generation, so that each copy is
  // held to the request that reached the ring side.
  int      toggle_gen = 0;
  realtime toggle_at [DEPTH];
  logic    toggle_value [DEPTH];

  initial begin
    toggle_at[0] = 0.0;
    toggle_value[0] = 1'b0;
  end

  always @(request_toggle) begin
    toggle_gen++;
    toggle_at[toggle_gen % DEPTH] = $realtime;
    toggle_value[toggle_gen % DEPTH] = request_toggle;
  end

  // HOLDING REGISTER
  realtime hold_loaded_at = -1.0;
  realtime hold_changed_at = -1.0;

  always @(posedge hold_clock)
    hold_loaded_at = $realtime;

  always @(hold)
    hold_changed_at = $realtime;

  // STATUS COPY
  int stage_gen = NONE;
  int request_gen = NONE;

  function automatic void check_copy();
    realtime requested_at;
    realtime loaded_at;
    realtime age;
    if (request_gen == NONE) begin
      fault("status copy loaded while the request synchronizer holds its reset value");
      return;
    end
    requested_at = toggle_at[request_gen % DEPTH];
    loaded_at = hold_loaded_at > hold_changed_at ? hold_loaded_at : hold_changed_at;
    age = $realtime - loaded_at;
    copies++;
    if (least_copy_age < 0.0 || age < least_copy_age)
      least_copy_age = age;
    if (loaded_at > requested_at)
      fault($sformatf("status copy at %0d ps answers the request toggled at %0d ps, but hold was loaded again at %0d ps",
                      in_ps($realtime), in_ps(requested_at), in_ps(loaded_at)));
    else if (age < 2 * ring_period)
      fault($sformatf("status copy at %0d ps takes hold loaded %0d ps before, less than two ring_clk periods",
                      in_ps($realtime), in_ps(age)));
  endfunction

  always @(posedge ring_clk) begin
    if (ring_edge_at >= 0.0)
      ring_period = $realtime - ring_edge_at;
    ring_edge_at = $realtime;

    if (request_ring !== (request_gen == NONE ? 1'b0 : toggle_value[request_gen % DEPTH]))
      fault("request synchronizer does not hold the toggle that the monitor followed into it");
    if (copy_load && !ring_reset)
      check_copy();

    if (request_sync_reset) begin
      request_gen = NONE;
      stage_gen = NONE;
    end else begin
      request_gen = stage_gen;
      stage_gen = toggle_gen;
    end
  end

`ifndef STATUS_UNIT_BENCH
  // CONFIGURATION COPY
  int      acknowledge_gen = 0;
  realtime acknowledged_at [DEPTH];
  realtime config_loaded_at = -1.0;
  realtime config_changed_at = -1.0;

  always @(posedge acknowledge) begin
    acknowledge_gen++;
    acknowledged_at[acknowledge_gen % DEPTH] = $realtime;
  end

  always @(posedge config_copy_clock)
    config_loaded_at = $realtime;

  always @(config_copy)
    config_changed_at = $realtime;

  // CONFIGURATION CAPTURE
  int acknowledge_stage_gen = NONE;
  int acknowledge_seen_gen = NONE;

  function automatic void check_capture();
    realtime loaded_at;
    realtime age;
    if (acknowledge_seen_gen == NONE) begin
      fault($sformatf("configuration captured at %0d ps with no acknowledge through the synchronizer",
                      in_ps($realtime)));
      return;
    end
    loaded_at = config_loaded_at > config_changed_at ? config_loaded_at : config_changed_at;
    age = $realtime - loaded_at;
    captures++;
    if (least_capture_age < 0.0 || age < least_capture_age)
      least_capture_age = age;
    if (loaded_at > acknowledged_at[acknowledge_seen_gen % DEPTH])
      fault($sformatf("configuration captured at %0d ps takes a copy loaded at %0d ps, after the acknowledge at %0d ps",
                      in_ps($realtime), in_ps(loaded_at), in_ps(acknowledged_at[acknowledge_seen_gen % DEPTH])));
  endfunction

  always @(posedge clk) begin
    if (acknowledge_core !== (acknowledge_seen_gen != NONE))
      fault("acknowledge synchronizer does not hold the acknowledge that the monitor followed into it");
    if (capture)
      check_capture();

    if (acknowledge_sync_reset) begin
      acknowledge_seen_gen = NONE;
      acknowledge_stage_gen = NONE;
    end else begin
      acknowledge_seen_gen = acknowledge_stage_gen;
      acknowledge_stage_gen = acknowledge ? acknowledge_gen : NONE;
    end
  end

  // VERDICT
  final begin
    $display("FIGURE status_copies_checked %0d", copies);
    $display("FIGURE status_copy_least_age_ps %0d", least_in_ps(least_copy_age));
    $display("FIGURE config_captures_checked %0d", captures);
    $display("FIGURE config_capture_least_age_ps %0d", least_in_ps(least_capture_age));
    if (copies == 0)
      $display("ERROR handshake monitor: no status copy was checked");
    if (captures == 0)
      $display("ERROR handshake monitor: no configuration capture was checked");
    if (errors == 0 && copies > 0 && captures > 0)
      $display("HANDSHAKE PASS: %0d status copies and %0d configuration captures", copies, captures);
    else
      $display("HANDSHAKE FAIL: %0d breaches, %0d status copies and %0d configuration captures checked",
               errors, copies, captures);
  end
`endif

endmodule
