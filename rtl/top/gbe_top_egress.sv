// Second-level merge, held last group beat and the egress register.
module gbe_top_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         left_valid,
  output logic         left_pop,
  input  logic [511:0] left_data,
  input  logic [9:0]   left_user,

  input  logic         right_valid,
  output logic         right_pop,
  input  logic [511:0] right_data,
  input  logic [9:0]   right_user,

  input  logic         final_request,  // drain complete, close the stream
  output logic         final_taken,

  output logic [511:0] out_tdata,
  output logic [9:0]   out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,

  output logic         sent,           // a beat left the egress last cycle
  output logic [1:0]   sent_kind,
  output logic         sent_last
);

  localparam logic [1:0] KIND_GROUP = 2'd0;

  // ARBITRATION
  logic         upstream_ready;
  logic         prefer_right;
  logic         take_right;
  logic         source_valid;
  logic         source_pop;
  logic [521:0] source_beat;
  logic         source_group;

  assign take_right   = right_valid && (prefer_right || !left_valid);
  assign source_valid = (left_valid || right_valid) && !final_request;
  assign source_pop   = source_valid && upstream_ready;
  assign left_pop     = source_pop && !take_right;
  assign right_pop    = source_pop && take_right;
  assign source_beat  = take_right ? {right_user, right_data} : {left_user, left_data};
  assign source_group = source_beat[513:512] == KIND_GROUP;

  always_ff @(posedge clk) begin
    if (reset)
      prefer_right <= 1'b0;
    else if (left_valid && right_valid && source_pop)
      prefer_right <= !take_right;
  end

  // HELD GROUP BEAT
  // The newest group beat is held back until another group beat or the end
  // of the drain replaces it, so that the stream's last beat can carry
  // out_tlast.
  logic         held_valid;
  logic [521:0] held_beat;
  logic         held_load;
  logic         held_clock;

  assign held_load = source_pop && source_group;

  gbe_icg u_icg_held (
    .clk     (clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_beat <= source_beat;
  end

  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= 1'b0;
    else if (held_load)
      held_valid <= 1'b1;
    else if (final_taken)
      held_valid <= 1'b0;
  end

  // Every stream's first row finds its slice empty and inserts, so a drain
  // always ends on a held group beat. The check starts once reset has held
  // for four edges, and its count loads nothing else, so synthesis drops it.
  logic [2:0] reset_edges = 3'd0;
  logic       check_armed;

  assign check_armed = reset_edges == 3'd4;

  always_ff @(posedge clk) begin
    if (reset && !check_armed)
      reset_edges <= reset_edges + 3'd1;
    else if (!check_armed)
      reset_edges <= 3'd0;
  end

  assert property (@(posedge clk) disable iff (reset || !check_armed) final_request |-> held_valid);

  // EGRESS INPUT
  logic         push;
  logic         push_last;
  logic [521:0] push_beat;
  logic [521:0] final_beat;

  assign final_taken = final_request && upstream_ready;
  assign final_beat  = held_beat;
  assign push        = final_taken || (source_pop && (!source_group || held_valid));
  assign push_last   = final_taken;
  assign push_beat   = (final_taken || source_group) ? final_beat : source_beat;

  // EGRESS REGISTER AND SKID
  // out_tready reaches only the egress register's clock gate and two state
  // flops. The merge sees a registered ready, and the skid register takes
  // the beat that was already on its way.
  logic         out_load;
  logic         out_fill;
  logic         out_clock;
  logic         skid_valid;
  logic         skid_last;
  logic [521:0] skid_beat;
  logic         skid_clock;

  assign out_load = !out_tvalid || out_tready;
  assign out_fill = out_load && (skid_valid || push);

  gbe_icg u_icg_out (
    .clk     (clk),
    .enable  (out_fill),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  gbe_icg u_icg_skid (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat <= push_beat;
    skid_last <= push_last;
  end

  always_ff @(posedge out_clock) begin
    if (skid_valid)
      {out_tuser, out_tdata} <= skid_beat;
    else
      {out_tuser, out_tdata} <= push_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_tvalid     <= 1'b0;
      out_tlast      <= 1'b0;
      skid_valid     <= 1'b0;
      upstream_ready <= 1'b0;
    end else begin
      if (out_fill)
        out_tlast <= skid_valid ? skid_last : push_last;
      if (out_load) begin
        out_tvalid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid || push;
      end
      upstream_ready <= out_load || !(skid_valid || push);
    end
  end

  // SENT BEATS
  always_ff @(posedge clk) begin
    if (reset) begin
      sent      <= 1'b0;
      sent_kind <= 2'd0;
      sent_last <= 1'b0;
    end else begin
      sent <= out_tvalid && out_tready;
      if (out_tvalid && out_tready) begin
        sent_kind <= out_tuser[1:0];
        sent_last <= out_tlast;
      end
    end
  end

endmodule
