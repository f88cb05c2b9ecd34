// Cycles from each ingress beat to the accumulator write of its row.
module gbe_latency_monitor (
  input  logic            clk,
  input  logic            reset,
  input  logic            ingress_accept,
  input  logic            row_taken,      // the tracker writes a row into an entry
  input  logic [5:0]      row_entry,
  input  logic            row_dispatched, // sent straight to its slice, not parked
  input  logic [3:0]      dispatch_valid,
  input  logic [5:0]      dispatch_entry,
  input  logic [5:0]      dispatch_len,
  input  logic [3:0]      pop,            // the queue head enters the compare stage
  input  logic [3:0][5:0] pop_entry,
  input  logic [3:0][3:0] pop_candidates, // ways that share its fingerprint and length
  input  logic [3:0]      decide,
  input  logic [3:0]      decide_held,    // the decision waits on an earlier row's write
  input  logic [3:0][5:0] decide_entry,
  input  logic [3:0]      grouped,
  input  logic [3:0]      spill,
  input  logic [3:0]      add_valid       // the accumulator register is written at this edge
);

  localparam int MAX_ROWS = 65536;
  localparam int MAX_LATENCY = 256;

  // CONTENTION CAUSES
  localparam int PARKED = 0;
  localparam int BOUNCED = 1;
  localparam int UPSTREAM = 2;  // longer than the fewest cycles from ingress to the tracker
  localparam int QUEUED = 3;    // an earlier row of its slice was undecided at its dispatch
  localparam int HELD = 4;      // decision held for an earlier row's write
  localparam int ALIAS = 5;     // two candidate ways, checked against the alias bound
  localparam int ALIASES = 6;   // three or more candidate ways, for which no bound is given
  localparam int CAUSES = 7;

  // An alias adds three cycles at 16 key bytes compared per cycle.
  int bound = 16;
  int alias_cycles = 3;

  initial begin
    if (!$value$plusargs("latency_bound=%d", bound))
      bound = 16;
    if (!$value$plusargs("alias_cycles=%d", alias_cycles))
      alias_cycles = 3;
  end

  // ROW RECORDS
  longint            edge_count = 0;
  longint            accepted_at [MAX_ROWS];
  longint            taken_at    [MAX_ROWS];
  longint            added_at    [MAX_ROWS];
  logic [CAUSES-1:0] contention  [MAX_ROWS];
  int                key_length  [MAX_ROWS];
  int                rows_accepted = 0;
  int                rows_taken = 0;
  int                rows_spilled = 0;
  int                errors = 0;
  int                entry_row   [64];
  bit                entry_live  [64];
  int                outstanding [4];
  bit                pending     [4];
  int                pending_row [4];

  function automatic void fault(string message);
    errors++;
    if (errors <= 20)
      $display("LATENCY ERROR edge %0d: %s", edge_count, message);
  endfunction

  // Rows still in the engine at a core reset are dropped with it.
  function automatic void clear_all();
    for (int row = rows_taken; row < rows_accepted; row++)
      taken_at[row] = -1;
    rows_taken = rows_accepted;
    for (int e = 0; e < 64; e++)
      entry_live[e] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      pending[s] = 1'b0;
      outstanding[s] = 0;
    end
  endfunction

  initial clear_all();

  // Events of one edge are taken from the accumulator back to the ingress,
  // so that a row never meets its own later stage.
  always @(posedge clk) begin
    edge_count++;
    if (reset) begin
      clear_all();
    end else begin

      // ACCUMULATOR WRITES
      for (int s = 0; s < 4; s++) begin
        if (add_valid[s] && !pending[s])
          fault($sformatf("slice %0d writes its accumulator with no row decided", s));
        else if (add_valid[s])
          added_at[pending_row[s]] = edge_count;
        else if (pending[s])
          fault($sformatf("slice %0d decided row %0d into a group and did not add it", s, pending_row[s]));
        pending[s] = 1'b0;
      end

      // DECISIONS
      for (int s = 0; s < 4; s++) begin
        int entry;
        entry = int'(decide_entry[s]);
        if (decide_held[s] && entry_live[entry])
          contention[entry_row[entry]][HELD] = 1'b1;
        if (decide[s]) begin
          outstanding[s]--;
          if (!entry_live[entry]) begin
            fault($sformatf("slice %0d decides entry %0d, which holds no row", s, entry));
          end else if (grouped[s]) begin
            pending[s] = 1'b1;
            pending_row[s] = entry_row[entry];
            entry_live[entry] = 1'b0;
          end else if (spill[s]) begin
            rows_spilled++;
            entry_live[entry] = 1'b0;
          end else begin
            contention[entry_row[entry]][BOUNCED] = 1'b1;
          end
        end
      end

      // COMPARE STAGE
      for (int s = 0; s < 4; s++) begin
        if (pop[s] && entry_live[pop_entry[s]]) begin
          if (pop_candidates[s] == 4'd2)
            contention[entry_row[pop_entry[s]]][ALIAS] = 1'b1;
          if (pop_candidates[s] > 4'd2)
            contention[entry_row[pop_entry[s]]][ALIASES] = 1'b1;
        end
      end

      // DISPATCH
      for (int s = 0; s < 4; s++) begin
        if (dispatch_valid[s]) begin
          if (!entry_live[dispatch_entry]) begin
            fault($sformatf("entry %0d is dispatched to slice %0d with no row", dispatch_entry, s));
          end else begin
            if (outstanding[s] > 0)
              contention[entry_row[dispatch_entry]][QUEUED] = 1'b1;
            key_length[entry_row[dispatch_entry]] = dispatch_len > 6'd48 ? 48 : int'(dispatch_len);
          end
          outstanding[s]++;
        end
      end

      // TRACKER
      if (row_taken) begin
        if (rows_taken >= rows_accepted) begin
          fault("the tracker takes a row that never entered");
        end else begin
          if (entry_live[row_entry])
            fault($sformatf("entry %0d is written while it holds row %0d", row_entry, entry_row[row_entry]));
          entry_row[row_entry] = rows_taken;
          entry_live[row_entry] = 1'b1;
          taken_at[rows_taken] = edge_count;
          contention[rows_taken][PARKED] = !row_dispatched;
          rows_taken++;
        end
      end

      // INGRESS
      if (ingress_accept) begin
        if (rows_accepted >= MAX_ROWS) begin
          fault("more rows than the monitor holds");
        end else begin
          accepted_at[rows_accepted] = edge_count;
          taken_at[rows_accepted] = -1;
          added_at[rows_accepted] = -1;
          contention[rows_accepted] = '0;
          rows_accepted++;
        end
      end
    end
  end

  // VERDICT
  // The hash partition has a fixed depth, so a row that took longer than the
  // fewest cycles to reach the tracker waited behind a hold.
  final begin
    longint fewest_upstream;
    int     rows_added;
    int     rows_contended;
    int     rows_dropped;
    int     rows_over;
    int     worst;
    int     worst_row;
    int     worst_any;
    int     alias_rows;
    int     alias_over;
    int     alias_worst;
    int     aliases_rows;
    int     aliases_worst;
    int     cause_count [CAUSES];
    int     histogram [MAX_LATENCY + 1];
    int     rows_by_length [49];
    int     worst_by_length [49];

    fewest_upstream = -1;
    for (int row = 0; row < rows_accepted; row++)
      if (taken_at[row] >= 0 && (fewest_upstream < 0 || taken_at[row] - accepted_at[row] < fewest_upstream))
        fewest_upstream = taken_at[row] - accepted_at[row];

    rows_added = 0;
    rows_contended = 0;
    rows_dropped = 0;
    rows_over = 0;
    worst = -1;
    worst_row = -1;
    worst_any = -1;
    alias_rows = 0;
    alias_over = 0;
    alias_worst = -1;
    aliases_rows = 0;
    aliases_worst = -1;
    for (int row = 0; row < rows_accepted; row++) begin
      int latency;
      if (taken_at[row] < 0 && row < rows_taken) begin
        rows_dropped++;
        continue;
      end
      if (added_at[row] < 0)
        continue;
      rows_added++;
      latency = int'(added_at[row] - accepted_at[row]);
      if (latency > worst_any)
        worst_any = latency;
      if (taken_at[row] - accepted_at[row] > fewest_upstream)
        contention[row][UPSTREAM] = 1'b1;
      if (contention[row] == CAUSES'(1) << ALIAS) begin
        alias_rows++;
        if (latency > alias_worst)
          alias_worst = latency;
        if (latency > bound + alias_cycles) begin
          alias_over++;
          if (alias_over <= 10)
            $display("LATENCY OVER row %0d with an alias of two ways: %0d cycles, bound %0d", row, latency,
                     bound + alias_cycles);
        end
        continue;
      end
      if (contention[row] == CAUSES'(1) << ALIASES) begin
        aliases_rows++;
        if (latency > aliases_worst)
          aliases_worst = latency;
      end
      if (contention[row] != '0) begin
        rows_contended++;
        for (int c = 0; c < CAUSES; c++)
          if (contention[row][c])
            cause_count[c]++;
        continue;
      end
      histogram[latency > MAX_LATENCY ? MAX_LATENCY : latency]++;
      rows_by_length[key_length[row]]++;
      if (latency > worst_by_length[key_length[row]])
        worst_by_length[key_length[row]] = latency;
      if (latency > worst) begin
        worst = latency;
        worst_row = row;
      end
      if (latency > bound) begin
        rows_over++;
        if (rows_over <= 10)
          $display("LATENCY OVER row %0d: %0d cycles from ingress to accumulator, bound %0d", row, latency, bound);
      end
    end

    $display("LATENCY rows: %0d accepted, %0d added, %0d spilled, %0d dropped by a reset, %0d not resolved",
             rows_accepted, rows_added, rows_spilled, rows_dropped,
             rows_accepted - rows_added - rows_spilled - rows_dropped);
    $display("LATENCY fewest cycles from ingress to the tracker: %0d", fewest_upstream);
    $display("LATENCY added after contention: %0d (parked %0d, bounced %0d, held before the tracker %0d, behind an undecided row of the slice %0d, decision held %0d, alias of two ways among others %0d, three ways or more %0d)",
             rows_contended, cause_count[PARKED], cause_count[BOUNCED], cause_count[UPSTREAM], cause_count[QUEUED],
             cause_count[HELD], cause_count[ALIAS], cause_count[ALIASES]);
    $display("LATENCY added with an alias of two ways alone: %0d rows, at most %0d cycles, bound %0d", alias_rows,
             alias_worst, bound + alias_cycles);
    $display("LATENCY added with three or more candidate ways alone: %0d rows, at most %0d cycles, no bound given",
             aliases_rows, aliases_worst);
    for (int latency = 0; latency <= MAX_LATENCY; latency++)
      if (histogram[latency] != 0)
        $display("LATENCY without contention, %0d cycles: %0d rows", latency, histogram[latency]);
    for (int length = 0; length <= 48; length++)
      if (rows_by_length[length] != 0)
        $display("LATENCY without contention, %0d-byte keys: %0d rows, at most %0d cycles", length,
                 rows_by_length[length], worst_by_length[length]);
    $display("FIGURE ingress_to_accumulator_max_cycles %0d", worst);
    $display("FIGURE ingress_to_accumulator_max_cycles_alias %0d", alias_worst);
    $display("FIGURE ingress_to_accumulator_max_cycles_any_row %0d", worst_any);
    if (worst_row >= 0)
      $display("LATENCY worst row %0d, accepted at edge %0d", worst_row, accepted_at[worst_row]);
    if (rows_added - rows_contended == 0)
      fault("no row was added without contention");
    if (rows_accepted - rows_added - rows_spilled - rows_dropped != 0)
      fault("rows were not resolved by the end of the run");
    if (errors == 0 && rows_over == 0 && alias_over == 0)
      $display("LATENCY PASS: every row without contention within %0d cycles, with an alias of two ways alone within %0d",
               bound, bound + alias_cycles);
    else
      $display("LATENCY FAIL: %0d rows over %0d cycles, %0d with an alias over %0d, %0d monitor errors", rows_over,
               bound, alias_over, bound + alias_cycles, errors);
  end

endmodule
