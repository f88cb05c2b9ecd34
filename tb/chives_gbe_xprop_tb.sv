// Four-state check that no control output of the engine is unknown after reset.
module chives_gbe_xprop_tb;

  localparam real CLK_HALF = 0.4685;         // ns, 1.067 GHz
  localparam real RING_HALF = 2.5;           // ns, 200 MHz
  localparam int CORE_GRACE = 5;             // clk cycles until a core reset acts
  localparam int RING_GRACE = 4;             // ring_clk cycles until a ring reset acts
  localparam int OPEN_LIMIT = 2000;          // clk edges from core reset to in_tready

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // DUT
  logic [511:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic         in_tlast = 1'b0;
  logic [511:0] out_tdata;
  logic [9:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic         out_tlast;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_first = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_out_data;
  logic         ring_out_first;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [23:0]  scan_out;

  chives_gbe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tlast       (in_tlast),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tlast      (out_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Each domain's control outputs are checked on its own clock from the
  // edge where its reset has acted, seen as its ports falling quiet. While
  // the reset pin is low after that edge, nothing may be offered or taken.
  int  errors = 0;
  int  late_resets = 0;
  int  checked_core = 0;
  int  checked_ring = 0;
  bit  core_known = 1'b0;
  bit  ring_known = 1'b0;
  bit  core_quiet = 1'b0;
  bit  ring_quiet = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("XPROP ERROR %0t: %s", $time, message);
  endfunction

  always @(negedge clk) begin
    if (core_known) begin
      checked_core++;
      if ($isunknown({in_tready, out_tvalid, out_tlast}))
        fail($sformatf("core control unknown: in_tready %b out_tvalid %b out_tlast %b", in_tready, out_tvalid, out_tlast));
      if (core_quiet && !rst_n && (in_tready !== 1'b0 || out_tvalid !== 1'b0))
        fail($sformatf("core port active in reset: in_tready %b out_tvalid %b", in_tready, out_tvalid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_known) begin
      checked_ring++;
      if ($isunknown({ring_in_ready, ring_out_valid, ring_out_first}))
        fail($sformatf("ring control unknown: ring_in_ready %b ring_out_valid %b ring_out_first %b",
                       ring_in_ready, ring_out_valid, ring_out_first));
      if (ring_quiet && !ring_rst_n && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring port active in reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
    end
  end

  // RESET TIMING
  // A pin falls just after a falling clock edge, so the Nth rising edge
  // after it comes N - 0.5 cycles later, inside the specification's bound
  // of N cycles exactly when N is at most the bound.
  task automatic await_core_quiet(string after);
    int edges;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      #0.1;
    end while (edges < 100 && (in_tready !== 1'b0 || out_tvalid !== 1'b0));
    $display("RESET core ports quiet %0d clk edges after rst_n falls (%s), bound %0d", edges, after, CORE_GRACE);
    if (edges > CORE_GRACE)
      late_resets++;
    if (edges >= 100)
      fail($sformatf("core ports never quiet after rst_n falls (%s)", after));
    core_known = 1'b1;
    core_quiet = 1'b1;
  endtask

  task automatic await_ring_quiet(string after);
    int edges;
    edges = 0;
    do begin
      @(posedge ring_clk);
      edges++;
      #0.1;
    end while (edges < 100 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0));
    $display("RESET ring ports quiet %0d ring_clk edges after ring_rst_n falls (%s), bound %0d", edges, after, RING_GRACE);
    if (edges > RING_GRACE)
      late_resets++;
    if (edges >= 100)
      fail($sformatf("ring ports never quiet after ring_rst_n falls (%s)", after));
    ring_known = 1'b1;
    ring_quiet = 1'b1;
  endtask

  // SEQUENCE
  task automatic core_reset_pulse(int cycles);
    @(negedge clk) rst_n = 1'b0;
    await_core_quiet("core reset alone");
    repeat (cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    core_quiet = 1'b0;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk) ring_rst_n = 1'b0;
    await_ring_quiet("ring reset alone");
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_quiet = 1'b0;
  endtask

  task automatic await_open(string after);
    int waited;
    waited = 0;
    while (in_tready !== 1'b1 && waited < OPEN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (in_tready !== 1'b1)
      fail($sformatf("in_tready not high %0d cycles after %s", OPEN_LIMIT, after));
    else
      $display("XPROP in_tready rises %0d cycles after %s", waited, after);
  endtask

  initial begin
    // Both pins are low from power-up, with every flop unknown.
    fork
      begin
        await_core_quiet("power-up");
        repeat (40) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        core_quiet = 1'b0;
      end
      begin
        await_ring_quiet("power-up");
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
        ring_quiet = 1'b0;
      end
    join
    await_open("both resets");
    repeat (100) @(posedge ring_clk);
    if (ring_in_ready !== 1'b1)
      fail("ring_in_ready not high 100 ring cycles after both resets");

    // Ring reset alone
    ring_reset_pulse(8);
    repeat (100) @(posedge ring_clk);
    if (ring_in_ready !== 1'b1)
      fail("ring_in_ready not high 100 ring cycles after the ring reset");

    // Core reset alone
    core_reset_pulse(40);
    await_open("the core reset");
    repeat (200) @(posedge clk);

    $display("XPROP checked %0d clk and %0d ring_clk cycles", checked_core, checked_ring);
    if (checked_core == 0 || checked_ring == 0)
      fail("no cycle was checked");
    if (late_resets == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL (%0d resets acted later than the bound)", late_resets);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
