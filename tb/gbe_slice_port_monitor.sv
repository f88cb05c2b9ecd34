// Rules of the slice's partition ports, checked on every slice of the engine.
module gbe_slice_port_monitor (
  input  logic         clk,
  input  logic         rst_sync,

  input  logic         dispatch_valid,
  input  logic         dispatch_ready,
  input  logic [5:0]   dispatch_entry,
  input  logic [5:0]   dispatch_len,
  input  logic [5:0]   dispatch_bucket,

  input  logic         resolve_valid,
  input  logic [5:0]   resolve_entry,
  input  logic         resolve_bounce,
  input  logic         insert_start,
  input  logic [5:0]   insert_start_bucket,
  input  logic         insert_done,
  input  logic [5:0]   insert_done_bucket,

  input  logic         result_valid,
  input  logic         result_ready,
  input  logic [383:0] result_key,
  input  logic [5:0]   result_len,
  input  logic [1:0]   result_kind,
  input  logic [127:0] result_payload,

  input  logic         drain_start,
  input  logic         drain_done
);

  // BOUNDS
  localparam int     RESET_QUIET = 2;     // edges from rst_sync to quiet outputs
  localparam longint CLEAR_CYCLES = 64;   // directory words cleared after a reset
  localparam longint DISPATCH_LAG = 2;    // cycles a row may follow dispatch_ready
  localparam longint CLOSE_CYCLES = 3;    // cycles from drain_start to dispatch_ready low
  localparam int     DONE_CYCLES = 2;     // insert_start to insert_done
  localparam int     WAYS = 8;
  localparam int     UNITS = 512;
  localparam int     SAFE_WAYS = 4;       // at most this many groups in the bucket
  localparam int     SAFE_UNITS = 500;    // and at most this many key units used
  localparam longint REPORT_BOUND = 40;   // cycles to report a row that cannot spill

  localparam logic [1:0] KIND_GROUP = 2'd0;

  typedef struct {
    logic [5:0] entry;
    logic [5:0] bucket;
    logic [5:0] length;
  } row_t;

  // MODEL STATE
  longint     cycle = 0;
  int         reset_edges = 0;          // consecutive edges with rst_sync high
  bit         reset_seen = 1'b0;        // nothing is judged before the first reset
  int         settle = 0;               // edges left before the rules apply again
  row_t       rows [$];                 // dispatched, not yet reported, oldest first
  int         groups [64];
  int         units_used = 0;
  int         group_count = 0;          // insertions since the last clear
  longint     unlanded_since [64];      // insert_start cycle, or -1
  bit         closed = 1'b1;            // from reset or drain_start until drain_done
  bit         draining = 1'b0;
  longint     drain_started = -1;
  longint     reset_ended = -1;
  int         drained_groups = 0;
  longint     ready_seen = -1000;       // last cycle with dispatch_ready high
  bit         head_safe = 1'b0;
  longint     head_since = 0;
  bit         head_late = 1'b0;
  longint     longest_safe_wait = 0;
  longint     last_done = -1;
  longint     drain_distance = -1;      // fewest cycles from insert_done to drain_start
  int         safe_rows = 0;
  int         errors = 0;

  // PREVIOUS CYCLE
  bit           was_held = 1'b0;
  bit           was_insert_start = 1'b0;
  bit           was_insert_start2 = 1'b0;
  logic [5:0]   start_bucket1;
  logic [5:0]   start_bucket2;
  logic [12:0]  report_before;
  logic [5:0]   done_bucket_before;
  logic [519:0] result_before;

  initial begin
    for (int b = 0; b < 64; b++) begin
      groups[b] = 0;
      unlanded_since[b] = -1;
    end
  end

  function automatic void fault(string message);
    errors++;
    $error("%m cycle %0d: %s", cycle, message);
  endfunction

  function automatic int units_of(logic [5:0] length);
    if (length > 6'd32)
      return 3;
    if (length > 6'd16)
      return 2;
    return 1;
  endfunction

  function automatic void clear_groups();
    for (int b = 0; b < 64; b++) begin
      groups[b] = 0;
      unlanded_since[b] = -1;
    end
    units_used = 0;
    group_count = 0;
  endfunction

  // A row of a bucket with at most four groups, while at most 500 units are
  // used, cannot spill whatever the rows ahead of it do.
  function automatic void new_head();
    if (rows.size() == 0)
      return;
    head_since = cycle;
    head_late = 1'b0;
    head_safe = groups[rows[0].bucket] <= SAFE_WAYS && units_used <= SAFE_UNITS;
    if (head_safe)
      safe_rows++;
  endfunction

  always @(posedge clk) begin
    row_t row;
    logic [519:0] result_now;
    int outstanding;
    bit unlanded;
    cycle <= cycle + 1;
    result_now = {result_payload, result_kind, result_len, result_key};

    // RESET
    if (rst_sync) begin
      reset_edges = reset_edges + 1;
      settle = RESET_QUIET + 1;
      if (reset_edges > RESET_QUIET)
        reset_seen = 1'b1;
      if (reset_edges > RESET_QUIET
          && (dispatch_ready || resolve_valid || insert_start || insert_done || result_valid || drain_done))
        fault("an output is active during the reset");
      rows.delete();
      last_done = -1;
      clear_groups();
      closed = 1'b1;
      draining = 1'b0;
      reset_ended = -1;
      was_insert_start = 1'b0;
      was_insert_start2 = 1'b0;
    end else begin
      if (reset_edges > 0)
        reset_ended = cycle;
      reset_edges = 0;
    end

    if (!rst_sync && settle > 0)
      settle = settle - 1;

    if (!rst_sync && settle == 0 && reset_seen) begin
      // DISPATCH
      if (dispatch_ready && closed)
        fault("dispatch_ready high before drain_done");
      if (dispatch_valid) begin
        if (cycle - ready_seen > DISPATCH_LAG)
          fault($sformatf("row offered %0d cycles after dispatch_ready fell", cycle - ready_seen));
        if (draining || drain_start)
          fault("row offered during a drain");
      end

      // STATE BEFORE THIS CYCLE'S REPORTS
      outstanding = rows.size();
      unlanded = 1'b0;
      foreach (unlanded_since[b])
        if (unlanded_since[b] >= 0)
          unlanded = 1'b1;

      // REPORTS
      if (draining && resolve_valid)
        fault("report during a drain");
      if (resolve_valid) begin
        if (rows.size() == 0) begin
          fault($sformatf("report of entry %0d with no row outstanding", resolve_entry));
        end else begin
          if (resolve_entry != rows[0].entry)
            fault($sformatf("report of entry %0d, the oldest row is entry %0d", resolve_entry, rows[0].entry));
          row = rows.pop_front();
          if (insert_start && resolve_bounce)
            fault("insert_start with a bounce");
          if (insert_start && insert_start_bucket != row.bucket)
            fault($sformatf("insert_start_bucket %0d, the row's bucket is %0d", insert_start_bucket, row.bucket));
          if (insert_start) begin
            if (unlanded_since[insert_start_bucket] >= 0)
              fault($sformatf("insert_start for bucket %0d before its previous insert_done", insert_start_bucket));
            groups[insert_start_bucket]++;
            units_used += units_of(row.length);
            group_count++;
            unlanded_since[insert_start_bucket] = cycle;
            if (groups[insert_start_bucket] > WAYS)
              fault($sformatf("bucket %0d holds %0d groups", insert_start_bucket, groups[insert_start_bucket]));
            if (units_used > UNITS)
              fault($sformatf("%0d key units used", units_used));
          end
          if (head_safe && cycle - head_since > longest_safe_wait)
            longest_safe_wait = cycle - head_since;
          head_safe = 1'b0;
          new_head();
        end
      end else if (insert_start) begin
        fault("insert_start without a report");
      end

      // INSERTION LANDING
      if (insert_done) begin
        if (!was_insert_start2)
          fault($sformatf("insert_done without an insert_start %0d cycles before", DONE_CYCLES));
        else if (insert_done_bucket != start_bucket2)
          fault($sformatf("insert_done_bucket %0d, the insertion was for bucket %0d", insert_done_bucket, start_bucket2));
        unlanded_since[insert_done_bucket] = -1;
        last_done = cycle;
      end else if (was_insert_start2) begin
        fault($sformatf("no insert_done %0d cycles after insert_start", DONE_CYCLES));
      end

      // HELD FIELDS
      if (!resolve_valid && {resolve_entry, resolve_bounce, insert_start_bucket} !== report_before
          && report_before !== 13'bx)
        fault("resolve_entry, resolve_bounce or insert_start_bucket changed without a report");
      if (!insert_done && insert_done_bucket !== done_bucket_before && done_bucket_before !== 6'bx)
        fault("insert_done_bucket changed without insert_done");

      // RESULT PORT
      if (was_held && !(result_valid && result_now === result_before))
        fault("result withdrawn or changed before it was taken");
      if (!result_valid && result_now !== result_before && result_before !== 520'bx)
        fault("result fields changed while result_valid is low");
      if (result_valid && result_kind == 2'd3)
        fault("result of kind 3");
      if (result_valid && result_len > 6'd48)
        fault($sformatf("result length %0d", result_len));
      if (result_valid && result_ready && result_kind == KIND_GROUP) begin
        if (!draining)
          fault("group result outside a drain");
        drained_groups++;
      end

      // DRAIN
      if (drain_start) begin
        if (draining || closed)
          fault("drain_start while the slice is closed");
        if (outstanding != 0 || unlanded)
          fault($sformatf("drain_start with %0d rows not reported or an insertion not landed, in an earlier cycle",
                          outstanding));
        if (last_done >= 0 && (drain_distance < 0 || cycle - last_done < drain_distance))
          drain_distance = cycle - last_done;
        draining = 1'b1;
        closed = 1'b0;
        drain_started = cycle;
        drained_groups = 0;
      end
      if (draining && !closed && cycle - drain_started >= CLOSE_CYCLES)
        closed = 1'b1;
      if (drain_done) begin
        if (draining) begin
          if (drained_groups != group_count)
            fault($sformatf("drain sent %0d groups, the slice held %0d", drained_groups, group_count));
        end else if (!closed || reset_ended < 0) begin
          fault("drain_done without drain_start or reset");
        end else if (cycle - reset_ended < CLEAR_CYCLES) begin
          fault($sformatf("drain_done %0d cycles after the reset", cycle - reset_ended));
        end
        draining = 1'b0;
        closed = 1'b0;
        reset_ended = -1;
        clear_groups();
      end

      // ROWS IN
      if (dispatch_valid) begin
        row.entry = dispatch_entry;
        row.bucket = dispatch_bucket;
        row.length = dispatch_len;
        rows.push_back(row);
        if (rows.size() == 1)
          new_head();
      end

      // WAIT OF A ROW THAT CANNOT SPILL
      if (rows.size() > 0 && head_safe && !head_late && cycle - head_since > REPORT_BOUND) begin
        head_late = 1'b1;
        fault($sformatf("entry %0d of bucket %0d (%0d groups, %0d units) not reported after %0d cycles",
                        rows[0].entry, rows[0].bucket, groups[rows[0].bucket], units_used, REPORT_BOUND));
      end
    end

    if (dispatch_ready)
      ready_seen = cycle;
    was_insert_start2 = was_insert_start && !rst_sync;
    start_bucket2 = start_bucket1;
    was_insert_start = insert_start && !rst_sync && settle == 0;
    start_bucket1 = insert_start_bucket;
    was_held = result_valid && !result_ready && !rst_sync && settle == 0;
    result_before = result_now;
    report_before = {resolve_entry, resolve_bounce, insert_start_bucket};
    done_bucket_before = insert_done_bucket;
  end

  final
    $display("%m: %0d rows that cannot spill, longest wait for a report %0d cycles, drain_start %0d cycles after insert_done at the least, %0d errors",
             safe_rows, longest_safe_wait, drain_distance, errors);

endmodule
