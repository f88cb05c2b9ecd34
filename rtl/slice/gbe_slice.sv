// Group slice: directory lookup, key compare, accumulation, spills and drain.
module gbe_slice #(
  parameter int COMPARE_BYTES = 16
) (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [5:0]   dispatch_entry,
  input  logic         dispatch_replay,
  input  logic [383:0] dispatch_key,
  input  logic [5:0]   dispatch_len,
  input  logic [63:0]  dispatch_value,
  input  logic [5:0]   dispatch_bucket,
  input  logic [15:0]  dispatch_fp,

  output logic         resolve_valid,
  output logic [5:0]   resolve_entry,
  output logic         resolve_bounce,
  output logic         insert_start,
  output logic [5:0]   insert_start_bucket,
  output logic         insert_done,
  output logic [5:0]   insert_done_bucket,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [383:0] result_key,
  output logic [5:0]   result_len,
  output logic [1:0]   result_kind,
  output logic [127:0] result_payload,

  input  logic         drain_start,
  output logic         drain_done
);

  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // PORT REGISTERS
  // The reset and the drain request are registered here like every other
  // partition input, and the local reset then has a whole cycle to fan out.
  logic rst;
  logic drain_request;

  always_ff @(posedge clk) begin
    rst           <= rst_sync;
    drain_request <= drain_start;
  end

  // QUEUE
  logic         open;
  logic         issue_allow;
  logic         issue_fire;
  logic [5:0]   issue_bucket;
  logic         head_issued;
  logic [5:0]   issued_bucket;
  logic [15:0]  issued_fp;
  logic [5:0]   issued_len;
  logic         pop;
  logic         queue_empty;
  logic [5:0]   head_entry;
  logic         head_replay;
  logic [383:0] head_key;
  logic [5:0]   head_len;
  logic [63:0]  head_value;
  logic [5:0]   head_bucket;
  logic [15:0]  head_fp;

  gbe_slice_queue u_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dispatch_valid  (dispatch_valid),
    .dispatch_ready  (dispatch_ready),
    .dispatch_entry  (dispatch_entry),
    .dispatch_replay (dispatch_replay),
    .dispatch_key    (dispatch_key),
    .dispatch_len    (dispatch_len),
    .dispatch_value  (dispatch_value),
    .dispatch_bucket (dispatch_bucket),
    .dispatch_fp     (dispatch_fp),
    .open            (open),
    .issue_allow     (issue_allow),
    .issue_fire      (issue_fire),
    .issue_bucket    (issue_bucket),
    .head_issued     (head_issued),
    .issued_bucket   (issued_bucket),
    .issued_fp       (issued_fp),
    .issued_len      (issued_len),
    .pop             (pop),
    .empty           (queue_empty),
    .head_entry      (head_entry),
    .head_replay     (head_replay),
    .head_key        (head_key),
    .head_len        (head_len),
    .head_value      (head_value),
    .head_bucket     (head_bucket),
    .head_fp         (head_fp)
  );

  // SRAM SIGNALS
  logic         dir_ce;
  logic         dir_we;
  logic [5:0]   dir_addr;
  logic [255:0] dir_wdata;
  logic [255:0] dir_rdata;
  logic [1:0]   arena_ce;
  logic [1:0]   arena_we;
  logic [7:0]   arena_addr  [2];
  logic [127:0] arena_wdata [2];
  logic [127:0] arena_rdata [2];
  logic [1:0]   acc_ce;
  logic [1:0]   acc_we;
  logic [7:0]   acc_addr    [2];
  logic [127:0] acc_wdata   [2];
  logic [127:0] acc_rdata   [2];

  // COMPARE
  logic         accept_allow;
  logic         head_may_spill;
  logic         unlanded_a_valid;
  logic [5:0]   unlanded_a_bucket;
  logic         unlanded_b_valid;
  logic [5:0]   unlanded_b_bucket;
  logic         pred_valid;
  logic [383:0] pred_key;
  logic [5:0]   pred_len;
  logic         last_valid;
  logic [383:0] last_key;
  logic [5:0]   last_len;
  logic [2:0]   last_way;
  logic         arena_blocked;
  logic         arena_read;
  logic [7:0]   compare_addr0;
  logic [7:0]   compare_addr1;
  logic         next_ready;
  logic         leave;
  logic [5:0]   c_entry;
  logic         c_replay;
  logic [383:0] c_key;
  logic [5:0]   c_len;
  logic [63:0]  c_value;
  logic [5:0]   c_bucket;
  logic [15:0]  c_fp;
  logic [255:0] c_dir;
  logic         c_stale;
  logic         c_may_spill;
  logic         c_awaiting;
  logic         c_found;
  logic [2:0]   c_found_way;
  logic         c_follow_pred;
  logic         c_last_hit;
  logic [2:0]   c_last_way;
  logic         deliver;
  logic         deliver_found;
  logic [2:0]   deliver_way;
  logic         compare_may_spill;
  logic         compare_idle;

  gbe_slice_compare #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_compare (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_issued       (head_issued),
    .accept_allow      (accept_allow),
    .pop               (pop),
    .head_entry        (head_entry),
    .head_replay       (head_replay),
    .head_key          (head_key),
    .head_len          (head_len),
    .head_value        (head_value),
    .head_bucket       (head_bucket),
    .head_fp           (head_fp),
    .issued_bucket     (issued_bucket),
    .issued_fp         (issued_fp),
    .issued_len        (issued_len),
    .head_may_spill    (head_may_spill),
    .dir_rdata         (dir_rdata),
    .unlanded_a_valid  (unlanded_a_valid),
    .unlanded_a_bucket (unlanded_a_bucket),
    .unlanded_b_valid  (unlanded_b_valid),
    .unlanded_b_bucket (unlanded_b_bucket),
    .pred_valid        (pred_valid),
    .pred_key          (pred_key),
    .pred_len          (pred_len),
    .last_valid        (last_valid),
    .last_key          (last_key),
    .last_len          (last_len),
    .last_way          (last_way),
    .arena_blocked     (arena_blocked),
    .arena_read        (arena_read),
    .arena_addr0       (compare_addr0),
    .arena_addr1       (compare_addr1),
    .arena_rdata0      (arena_rdata[0]),
    .arena_rdata1      (arena_rdata[1]),
    .next_ready        (next_ready),
    .leave             (leave),
    .out_entry         (c_entry),
    .out_replay        (c_replay),
    .out_key           (c_key),
    .out_len           (c_len),
    .out_value         (c_value),
    .out_bucket        (c_bucket),
    .out_fp            (c_fp),
    .out_dir           (c_dir),
    .out_stale         (c_stale),
    .out_may_spill     (c_may_spill),
    .out_awaiting      (c_awaiting),
    .out_found         (c_found),
    .out_found_way     (c_found_way),
    .out_follow_pred   (c_follow_pred),
    .out_last_hit      (c_last_hit),
    .out_last_way      (c_last_way),
    .deliver           (deliver),
    .deliver_found     (deliver_found),
    .deliver_way       (deliver_way),
    .stage_may_spill   (compare_may_spill),
    .idle              (compare_idle)
  );

  // DECISION
  logic         clear;
  logic [1:0]   may_spill_count;
  logic         insert_three_units;
  logic         acc_next_valid;
  logic [8:0]   acc_next_group;
  logic         evict;
  logic         write_bank;
  logic         decide;
  logic         dec_grouped;
  logic         dec_insert;
  logic         dec_forward;
  logic         dec_read;
  logic [8:0]   dec_group;
  logic [63:0]  dec_value;
  logic [383:0] dec_key;
  logic [5:0]   dec_len;
  logic [5:0]   dec_bucket;
  logic [255:0] dec_dir;
  logic [8:0]   dec_pointer;
  logic [1:0]   dec_units;
  logic         dec_spill;
  logic [1:0]   dec_spill_kind;
  logic [511:0] way_valid;
  logic         decide_idle;

  gbe_slice_decide u_decide (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clear               (clear),
    .next_ready          (next_ready),
    .leave               (leave),
    .in_entry            (c_entry),
    .in_replay           (c_replay),
    .in_key              (c_key),
    .in_len              (c_len),
    .in_value            (c_value),
    .in_bucket           (c_bucket),
    .in_fp               (c_fp),
    .in_dir              (c_dir),
    .in_stale            (c_stale),
    .in_may_spill        (c_may_spill),
    .in_awaiting         (c_awaiting),
    .in_found            (c_found),
    .in_found_way        (c_found_way),
    .in_follow_pred      (c_follow_pred),
    .in_last_hit         (c_last_hit),
    .in_last_way         (c_last_way),
    .deliver             (deliver),
    .deliver_found       (deliver_found),
    .deliver_way         (deliver_way),
    .pred_valid          (pred_valid),
    .pred_key            (pred_key),
    .pred_len            (pred_len),
    .last_valid          (last_valid),
    .last_key            (last_key),
    .last_len            (last_len),
    .last_way            (last_way),
    .head_bucket         (issued_bucket),
    .head_may_spill      (head_may_spill),
    .may_spill_count     (may_spill_count),
    .unlanded_a_valid    (unlanded_a_valid),
    .unlanded_a_bucket   (unlanded_a_bucket),
    .unlanded_b_valid    (unlanded_b_valid),
    .unlanded_b_bucket   (unlanded_b_bucket),
    .insert_three_units  (insert_three_units),
    .acc_next_valid      (acc_next_valid),
    .acc_next_group      (acc_next_group),
    .evict               (evict),
    .evict_bank          (write_bank),
    .decide              (decide),
    .dec_grouped         (dec_grouped),
    .dec_insert          (dec_insert),
    .dec_forward         (dec_forward),
    .dec_read            (dec_read),
    .dec_group           (dec_group),
    .dec_value           (dec_value),
    .dec_key             (dec_key),
    .dec_len             (dec_len),
    .dec_bucket          (dec_bucket),
    .dec_dir             (dec_dir),
    .dec_pointer         (dec_pointer),
    .dec_units           (dec_units),
    .dec_spill           (dec_spill),
    .dec_spill_kind      (dec_spill_kind),
    .resolve_valid       (resolve_valid),
    .resolve_entry       (resolve_entry),
    .resolve_bounce      (resolve_bounce),
    .insert_start        (insert_start),
    .insert_start_bucket (insert_start_bucket),
    .way_valid           (way_valid),
    .idle                (decide_idle)
  );

  // INSERTION
  logic         insert_dir_write;
  logic [5:0]   insert_dir_addr;
  logic [255:0] insert_dir_wdata;
  logic [1:0]   insert_arena_write;
  logic [7:0]   insert_addr0;
  logic [7:0]   insert_addr1;
  logic [127:0] insert_wdata0;
  logic [127:0] insert_wdata1;

  gbe_slice_insert u_insert (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (decide && dec_insert),
    .bucket             (dec_bucket),
    .dir                (dec_dir),
    .key                (last_key),
    .pointer            (dec_pointer),
    .units              (dec_units),
    .dir_write          (insert_dir_write),
    .dir_addr           (insert_dir_addr),
    .dir_wdata          (insert_dir_wdata),
    .arena_write        (insert_arena_write),
    .arena_addr0        (insert_addr0),
    .arena_addr1        (insert_addr1),
    .arena_wdata0       (insert_wdata0),
    .arena_wdata1       (insert_wdata1),
    .first_valid        (unlanded_a_valid),
    .first_bucket       (unlanded_a_bucket),
    .second_valid       (unlanded_b_valid),
    .second_bucket      (unlanded_b_bucket),
    .three_units        (insert_three_units),
    .insert_done        (insert_done),
    .insert_done_bucket (insert_done_bucket)
  );

  assign arena_blocked = |insert_arena_write;

  // ACCUMULATION
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         held_valid;
  logic [8:0]   held_group;
  logic [104:0] held_word;
  logic         acc_idle;

  gbe_slice_accumulate u_accumulate (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (clear),
    .grouped     (decide && dec_grouped),
    .insert      (dec_insert),
    .forward     (dec_forward),
    .group       (dec_group),
    .value       (dec_value),
    .rdata0      (acc_rdata[0][103:0]),
    .rdata1      (acc_rdata[1][103:0]),
    .next_valid  (acc_next_valid),
    .next_group  (acc_next_group),
    .evict       (evict),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .held_valid  (held_valid),
    .held_group  (held_group),
    .held_word   (held_word),
    .idle        (acc_idle)
  );

  // RESULTS
  logic [2:0]   free_entries;
  logic         beat;
  logic [383:0] beat_key;
  logic [5:0]   beat_len;
  logic [104:0] beat_payload;
  logic         result_write;
  logic [2:0]   spill_claims;

  assign result_write = (decide && dec_spill) || beat;

  gbe_slice_result u_result (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write          (result_write),
    .write_key      (beat ? beat_key : dec_key),
    .write_len      (beat ? beat_len : dec_len),
    .write_kind     (beat ? 2'd0 : dec_spill_kind),
    .write_payload  (beat ? beat_payload : {41'd0, dec_value}),
    .free_entries   (free_entries),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_key     (result_key),
    .result_len     (result_len),
    .result_kind    (result_kind),
    .result_payload (result_payload)
  );

  // A row that may spill enters the compare stage only with an entry to spare
  // for it and for every such row ahead of it.
  assign spill_claims = 3'(compare_may_spill) + 3'(may_spill_count) + 3'd1;
  assign accept_allow = !head_may_spill || (spill_claims <= free_entries);

  // DRAIN
  logic         drain_active;
  logic         pipeline_idle;
  logic         drain_dir_ce;
  logic         drain_dir_we;
  logic [5:0]   drain_dir_addr;
  logic         drain_arena_ce;
  logic [7:0]   drain_addr0;
  logic [7:0]   drain_addr1;
  logic [1:0]   drain_acc_ce;
  logic [7:0]   drain_acc_addr;

  assign pipeline_idle = queue_empty && compare_idle && decide_idle && acc_idle && !unlanded_a_valid && !unlanded_b_valid;

  gbe_slice_drain u_drain (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .drain_start   (drain_request),
    .drain_done    (drain_done),
    .pipeline_idle (pipeline_idle),
    .open          (open),
    .active        (drain_active),
    .clear         (clear),
    .way_valid     (way_valid),
    .held_valid    (held_valid),
    .held_group    (held_group),
    .held_word     (held_word),
    .dir_ce        (drain_dir_ce),
    .dir_we        (drain_dir_we),
    .dir_addr      (drain_dir_addr),
    .dir_rdata     (dir_rdata),
    .arena_ce      (drain_arena_ce),
    .arena_addr0   (drain_addr0),
    .arena_addr1   (drain_addr1),
    .arena_rdata0  (arena_rdata[0]),
    .arena_rdata1  (arena_rdata[1]),
    .acc_ce        (drain_acc_ce),
    .acc_addr      (drain_acc_addr),
    .acc_rdata0    (acc_rdata[0][104:0]),
    .acc_rdata1    (acc_rdata[1][104:0]),
    .free_entries  (free_entries),
    .buffer_empty  (!result_valid),
    .beat          (beat),
    .beat_key      (beat_key),
    .beat_len      (beat_len),
    .beat_payload  (beat_payload)
  );

  // DIRECTORY PORT
  // An insertion's bucket write takes the port ahead of any read.
  assign issue_allow = !insert_dir_write && !drain_active;

  always_comb begin
    if (drain_active) begin
      dir_ce    = drain_dir_ce;
      dir_we    = drain_dir_we;
      dir_addr  = drain_dir_addr;
      dir_wdata = 256'd0;
    end else begin
      dir_ce    = insert_dir_write || issue_fire;
      dir_we    = insert_dir_write;
      dir_addr  = insert_dir_write ? insert_dir_addr : issue_bucket;
      dir_wdata = insert_dir_wdata;
    end
  end

  gbe_ram_64x256 u_directory (
    .clk   (clk),
    .ce    (dir_ce),
    .we    (dir_we),
    .addr  (dir_addr),
    .wdata (dir_wdata),
    .rdata (dir_rdata)
  );

  // ARENA PORTS
  assign arena_wdata[0] = insert_wdata0;
  assign arena_wdata[1] = insert_wdata1;

  always_comb begin
    if (drain_active) begin
      arena_ce      = {2{drain_arena_ce}};
      arena_we      = 2'b00;
      arena_addr[0] = drain_addr0;
      arena_addr[1] = drain_addr1;
    end else begin
      arena_ce      = insert_arena_write | {2{arena_read}};
      arena_we      = insert_arena_write;
      arena_addr[0] = insert_arena_write[0] ? insert_addr0 : compare_addr0;
      arena_addr[1] = insert_arena_write[1] ? insert_addr1 : compare_addr1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_arena
    gbe_ram_256x128 u_arena (
      .clk   (clk),
      .ce    (arena_ce[s]),
      .we    (arena_we[s]),
      .addr  (arena_addr[s]),
      .wdata (arena_wdata[s]),
      .rdata (arena_rdata[s])
    );
  end

  // ACCUMULATOR PORTS
  logic       read_bank;
  logic [7:0] read_addr;

  assign read_bank = dec_group[3] ^ dec_group[0];
  assign read_addr = {dec_group[8:3], dec_group[2:1]};

  for (genvar s = 0; s < 2; s++) begin : g_acc
    logic read_here;
    logic write_here;

    assign read_here  = dec_read && (read_bank == s[0]);
    assign write_here = evict && (write_bank == s[0]);

    always_comb begin
      if (drain_active) begin
        acc_ce[s]   = drain_acc_ce[s];
        acc_we[s]   = 1'b0;
        acc_addr[s] = drain_acc_addr;
      end else begin
        acc_ce[s]   = read_here || write_here;
        acc_we[s]   = write_here;
        acc_addr[s] = write_here ? write_addr : read_addr;
      end
    end

    assign acc_wdata[s] = write_data;

    gbe_ram_256x128 u_accumulator (
      .clk   (clk),
      .ce    (acc_ce[s]),
      .we    (acc_we[s]),
      .addr  (acc_addr[s]),
      .wdata (acc_wdata[s]),
      .rdata (acc_rdata[s])
    );
  end

endmodule
