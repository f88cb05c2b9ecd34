// Chives-GBE hash group-by engine: partitions and the top's own logic.
module chives_gbe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [511:0] in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,

  output logic [511:0] out_tdata,
  output logic [9:0]   out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_first,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_first,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,       // chains 20 to 23 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // RESETS
  logic       hash_reset;
  logic [3:0] slice_reset;
  logic       core_reset;
  logic       ring_reset;
  logic       ring_reset_core;

  gbe_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .hash_reset  (hash_reset),
    .slice_reset (slice_reset),
    .core_reset  (core_reset),
    .ring_reset  (ring_reset),
    .ring_reset_core (ring_reset_core)
  );

  // HASH PARTITION
  logic [47:0]  cfg_key_map;
  logic         cfg_len_mode;
  logic [5:0]   cfg_len_fixed;
  logic [5:0]   cfg_len_index;
  logic [2:0]   cfg_value_lane;
  logic         cfg_load;
  logic         hash_valid;
  logic         hash_ready;
  logic [383:0] hash_key;
  logic [5:0]   hash_len;
  logic [63:0]  hash_value;
  logic [1:0]   hash_slice;
  logic [5:0]   hash_bucket;
  logic [15:0]  hash_fp;
  logic         hash_last;

  gbe_hash u_hash (
    .clk            (clk),
    .rst_sync       (hash_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .in_tdata       (in_tdata),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tlast       (in_tlast),
    .cfg_key_map    (cfg_key_map),
    .cfg_len_mode   (cfg_len_mode),
    .cfg_len_fixed  (cfg_len_fixed),
    .cfg_len_index  (cfg_len_index),
    .cfg_value_lane (cfg_value_lane),
    .cfg_load       (cfg_load),
    .hash_valid     (hash_valid),
    .hash_ready     (hash_ready),
    .hash_key       (hash_key),
    .hash_len       (hash_len),
    .hash_value     (hash_value),
    .hash_slice     (hash_slice),
    .hash_bucket    (hash_bucket),
    .hash_fp        (hash_fp),
    .hash_last      (hash_last)
  );

  // HAZARD TRACKER, REPLAY BUFFER AND DISPATCH
  logic [3:0]       dispatch_valid;
  logic [3:0]       dispatch_ready;
  logic [5:0]       dispatch_entry;
  logic             dispatch_replay;
  logic [383:0]     dispatch_key;
  logic [5:0]       dispatch_len;
  logic [63:0]      dispatch_value;
  logic [5:0]       dispatch_bucket;
  logic [15:0]      dispatch_fp;
  logic [3:0]       resolve_valid;
  logic [3:0][5:0]  resolve_entry;
  logic [3:0]       resolve_bounce;
  logic [3:0]       insert_start;
  logic [3:0][5:0]  insert_start_bucket;
  logic [3:0]       insert_done;
  logic [3:0][5:0]  insert_done_bucket;
  logic             row_taken;
  logic             last_taken;
  logic             tracker_idle;

  gbe_top_tracker u_tracker (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .hash_valid          (hash_valid),
    .hash_ready          (hash_ready),
    .hash_key            (hash_key),
    .hash_len            (hash_len),
    .hash_value          (hash_value),
    .hash_slice          (hash_slice),
    .hash_bucket         (hash_bucket),
    .hash_fp             (hash_fp),
    .hash_last           (hash_last),
    .dispatch_valid      (dispatch_valid),
    .dispatch_ready      (dispatch_ready),
    .dispatch_entry      (dispatch_entry),
    .dispatch_replay     (dispatch_replay),
    .dispatch_key        (dispatch_key),
    .dispatch_len        (dispatch_len),
    .dispatch_value      (dispatch_value),
    .dispatch_bucket     (dispatch_bucket),
    .dispatch_fp         (dispatch_fp),
    .resolve_valid       (resolve_valid),
    .resolve_entry       (resolve_entry),
    .resolve_bounce      (resolve_bounce),
    .insert_start        (insert_start),
    .insert_start_bucket (insert_start_bucket),
    .insert_done         (insert_done),
    .insert_done_bucket  (insert_done_bucket),
    .row_taken           (row_taken),
    .last_taken          (last_taken),
    .idle                (tracker_idle)
  );

  // GROUP SLICES
  logic [3:0]         result_valid;
  logic [3:0]         result_ready;
  logic [3:0][383:0]  result_key;
  logic [3:0][5:0]    result_len;
  logic [3:0][1:0]    result_kind;
  logic [3:0][127:0]  result_payload;
  logic               drain_start;
  logic [3:0]         drain_done;

  gbe_slice u_slice0 (
    .clk                 (clk),
    .rst_sync            (slice_reset[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .dispatch_valid      (dispatch_valid[0]),
    .dispatch_ready      (dispatch_ready[0]),
    .dispatch_entry      (dispatch_entry),
    .dispatch_replay     (dispatch_replay),
    .dispatch_key        (dispatch_key),
    .dispatch_len        (dispatch_len),
    .dispatch_value      (dispatch_value),
    .dispatch_bucket     (dispatch_bucket),
    .dispatch_fp         (dispatch_fp),
    .resolve_valid       (resolve_valid[0]),
    .resolve_entry       (resolve_entry[0]),
    .resolve_bounce      (resolve_bounce[0]),
    .insert_start        (insert_start[0]),
    .insert_start_bucket (insert_start_bucket[0]),
    .insert_done         (insert_done[0]),
    .insert_done_bucket  (insert_done_bucket[0]),
    .result_valid        (result_valid[0]),
    .result_ready        (result_ready[0]),
    .result_key          (result_key[0]),
    .result_len          (result_len[0]),
    .result_kind         (result_kind[0]),
    .result_payload      (result_payload[0]),
    .drain_start         (drain_start),
    .drain_done          (drain_done[0])
  );

  gbe_slice u_slice1 (
    .clk                 (clk),
    .rst_sync            (slice_reset[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .dispatch_valid      (dispatch_valid[1]),
    .dispatch_ready      (dispatch_ready[1]),
    .dispatch_entry      (dispatch_entry),
    .dispatch_replay     (dispatch_replay),
    .dispatch_key        (dispatch_key),
    .dispatch_len        (dispatch_len),
    .dispatch_value      (dispatch_value),
    .dispatch_bucket     (dispatch_bucket),
    .dispatch_fp         (dispatch_fp),
    .resolve_valid       (resolve_valid[1]),
    .resolve_entry       (resolve_entry[1]),
    .resolve_bounce      (resolve_bounce[1]),
    .insert_start        (insert_start[1]),
    .insert_start_bucket (insert_start_bucket[1]),
    .insert_done         (insert_done[1]),
    .insert_done_bucket  (insert_done_bucket[1]),
    .result_valid        (result_valid[1]),
    .result_ready        (result_ready[1]),
    .result_key          (result_key[1]),
    .result_len          (result_len[1]),
    .result_kind         (result_kind[1]),
    .result_payload      (result_payload[1]),
    .drain_start         (drain_start),
    .drain_done          (drain_done[1])
  );

  gbe_slice u_slice2 (
    .clk                 (clk),
    .rst_sync            (slice_reset[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .dispatch_valid      (dispatch_valid[2]),
    .dispatch_ready      (dispatch_ready[2]),
    .dispatch_entry      (dispatch_entry),
    .dispatch_replay     (dispatch_replay),
    .dispatch_key        (dispatch_key),
    .dispatch_len        (dispatch_len),
    .dispatch_value      (dispatch_value),
    .dispatch_bucket     (dispatch_bucket),
    .dispatch_fp         (dispatch_fp),
    .resolve_valid       (resolve_valid[2]),
    .resolve_entry       (resolve_entry[2]),
    .resolve_bounce      (resolve_bounce[2]),
    .insert_start        (insert_start[2]),
    .insert_start_bucket (insert_start_bucket[2]),
    .insert_done         (insert_done[2]),
    .insert_done_bucket  (insert_done_bucket[2]),
    .result_valid        (result_valid[2]),
    .result_ready        (result_ready[2]),
    .result_key          (result_key[2]),
    .result_len          (result_len[2]),
    .result_kind         (result_kind[2]),
    .result_payload      (result_payload[2]),
    .drain_start         (drain_start),
    .drain_done          (drain_done[2])
  );

  gbe_slice u_slice3 (
    .clk                 (clk),
    .rst_sync            (slice_reset[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .dispatch_valid      (dispatch_valid[3]),
    .dispatch_ready      (dispatch_ready[3]),
    .dispatch_entry      (dispatch_entry),
    .dispatch_replay     (dispatch_replay),
    .dispatch_key        (dispatch_key),
    .dispatch_len        (dispatch_len),
    .dispatch_value      (dispatch_value),
    .dispatch_bucket     (dispatch_bucket),
    .dispatch_fp         (dispatch_fp),
    .resolve_valid       (resolve_valid[3]),
    .resolve_entry       (resolve_entry[3]),
    .resolve_bounce      (resolve_bounce[3]),
    .insert_start        (insert_start[3]),
    .insert_start_bucket (insert_start_bucket[3]),
    .insert_done         (insert_done[3]),
    .insert_done_bucket  (insert_done_bucket[3]),
    .result_valid        (result_valid[3]),
    .result_ready        (result_ready[3]),
    .result_key          (result_key[3]),
    .result_len          (result_len[3]),
    .result_kind         (result_kind[3]),
    .result_payload      (result_payload[3]),
    .drain_start         (drain_start),
    .drain_done          (drain_done[3])
  );

  // RESULT MERGE AND EGRESS
  logic         left_valid;
  logic         left_pop;
  logic [511:0] left_data;
  logic [9:0]   left_user;
  logic         left_empty;
  logic         right_valid;
  logic         right_pop;
  logic [511:0] right_data;
  logic [9:0]   right_user;
  logic         right_empty;
  logic         merge_empty;
  logic         final_request;
  logic         final_taken;
  logic         sent;
  logic [1:0]   sent_kind;
  logic         sent_last;

  gbe_top_merge_pair #(
    .SLICE_A (2'd0),
    .SLICE_B (2'd2)
  ) u_merge_left (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .a_valid    (result_valid[0]),
    .a_ready    (result_ready[0]),
    .a_key      (result_key[0]),
    .a_len      (result_len[0]),
    .a_kind     (result_kind[0]),
    .a_payload  (result_payload[0]),
    .b_valid    (result_valid[2]),
    .b_ready    (result_ready[2]),
    .b_key      (result_key[2]),
    .b_len      (result_len[2]),
    .b_kind     (result_kind[2]),
    .b_payload  (result_payload[2]),
    .beat_valid (left_valid),
    .beat_pop   (left_pop),
    .beat_data  (left_data),
    .beat_user  (left_user),
    .empty      (left_empty)
  );

  gbe_top_merge_pair #(
    .SLICE_A (2'd1),
    .SLICE_B (2'd3)
  ) u_merge_right (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .a_valid    (result_valid[1]),
    .a_ready    (result_ready[1]),
    .a_key      (result_key[1]),
    .a_len      (result_len[1]),
    .a_kind     (result_kind[1]),
    .a_payload  (result_payload[1]),
    .b_valid    (result_valid[3]),
    .b_ready    (result_ready[3]),
    .b_key      (result_key[3]),
    .b_len      (result_len[3]),
    .b_kind     (result_kind[3]),
    .b_payload  (result_payload[3]),
    .beat_valid (right_valid),
    .beat_pop   (right_pop),
    .beat_data  (right_data),
    .beat_user  (right_user),
    .empty      (right_empty)
  );

  assign merge_empty = left_empty && right_empty && result_valid == 4'd0;

  gbe_top_egress u_egress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .left_valid    (left_valid),
    .left_pop      (left_pop),
    .left_data     (left_data),
    .left_user     (left_user),
    .right_valid   (right_valid),
    .right_pop     (right_pop),
    .right_data    (right_data),
    .right_user    (right_user),
    .final_request (final_request),
    .final_taken   (final_taken),
    .out_tdata     (out_tdata),
    .out_tuser     (out_tuser),
    .out_tvalid    (out_tvalid),
    .out_tready    (out_tready),
    .out_tlast     (out_tlast),
    .sent          (sent),
    .sent_kind     (sent_kind),
    .sent_last     (sent_last)
  );

  // STREAM BARRIER
  logic config_fetch;
  logic stream_open;
  logic draining;

  gbe_top_stream u_stream (
    .clk           (clk),
    .reset         (core_reset),
    .last_taken    (last_taken),
    .tracker_idle  (tracker_idle),
    .drain_done    (drain_done),
    .merge_empty   (merge_empty),
    .final_taken   (final_taken),
    .config_taken  (cfg_load),
    .drain_start   (drain_start),
    .final_request (final_request),
    .config_fetch  (config_fetch),
    .stream_open   (stream_open),
    .draining      (draining)
  );

  // CONFIGURATION CROSSING
  logic [63:0] ring_config;

  gbe_top_config u_config (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_config    (ring_config),
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .fetch          (config_fetch),
    .taken          (cfg_load),
    .cfg_key_map    (cfg_key_map),
    .cfg_len_mode   (cfg_len_mode),
    .cfg_len_fixed  (cfg_len_fixed),
    .cfg_len_index  (cfg_len_index),
    .cfg_value_lane (cfg_value_lane)
  );

  // STATUS SNAPSHOT
  logic [1:0]  ring_status;
  logic [31:0] ring_rows;
  logic [15:0] ring_groups;
  logic [15:0] ring_spill_bucket;
  logic [15:0] ring_streams;

  gbe_top_status u_status (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .row_taken         (row_taken),
    .sent              (sent),
    .sent_kind         (sent_kind),
    .sent_last         (sent_last),
    .stream_open       (stream_open),
    .draining          (draining),
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_reset_core   (ring_reset_core),
    .ring_status       (ring_status),
    .ring_rows         (ring_rows),
    .ring_groups       (ring_groups),
    .ring_spill_bucket (ring_spill_bucket),
    .ring_streams      (ring_streams)
  );

  // RING NODE
  gbe_top_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .config_fields  (ring_config),
    .status         (ring_status),
    .rows           (ring_rows),
    .groups         (ring_groups),
    .spill_bucket   (ring_spill_bucket),
    .streams        (ring_streams)
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[23:20] = 4'd0;

endmodule
