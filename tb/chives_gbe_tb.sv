// Self-checking testbench of the engine at its ports.
module chives_gbe_tb;

  // LIMITS
  localparam int MAX_ROWS = 16384;
  localparam int MAX_KEYS = 4096;
  localparam int MAX_STREAMS = 64;
  localparam int MAX_TAGS = 4096;
  localparam int HISTORY = 4096;
  localparam int HISTORY_STEP = 1;           // every cycle, so the count before a core reset is kept
  localparam longint SNAPSHOT_AGE = 500;     // core cycles a status read may lag
  localparam int CLEAR_CYCLES = 64;          // directory clear after a core reset
  localparam int MAX_ERRORS = 20;
  // A reset acts only after its synchronizer, so a port may still move a
  // word in the first edges after the pin falls. That word is lost with the
  // reset, and from then on the port must stay quiet.
  localparam int CORE_RESET_GRACE = 5;       // clk edges
  localparam int RING_RESET_GRACE = 4;       // ring_clk edges
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint STALL_CYCLES = 30000;
  localparam int RING_TIMEOUT = 4000;        // ring cycles from queueing a frame to its return
  localparam longint MIN_ROWS_PER_KCYCLE = 990;
  localparam longint MIN_SPREAD_KEYS_ROWS_PER_KCYCLE = 995;  // the generated spread runs
  localparam int STATUS_RESETS = 300;        // short core resets of status_reset
  localparam int STATUS_RESET_LONGEST = 15;  // clk edges
  localparam int MAX_COLLIDE_CYCLES = 16;    // a row, new keys of one bucket

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_KEY_LEN = 8'h01;
  localparam logic [7:0] REG_VALUE = 8'h02;
  localparam logic [7:0] REG_KEY_MAP0 = 8'h03;
  localparam logic [7:0] REG_KEY_MAP1 = 8'h04;
  localparam logic [7:0] REG_KEY_MAP2 = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ROWS_LO = 8'h09;
  localparam logic [7:0] REG_ROWS_HI = 8'h0A;
  localparam logic [7:0] REG_GROUPS = 8'h0B;
  localparam logic [7:0] REG_SPILL_BUCKET = 8'h0C;
  localparam logic [7:0] REG_SPILL_ARENA = 8'h0D;
  localparam logic [7:0] REG_STREAMS = 8'h0E;
  localparam logic [15:0] ID_VALUE = 16'h6B01;

  // ROW FLAGS
  localparam int FLAG_WINDOW = 1;
  localparam int FLAG_COLLIDE_START = 2;
  localparam int FLAG_COLLIDE_END = 4;
  localparam int FLAG_LONE_SPILL = 8;
  localparam int FLAG_CLUSTER = 16;
  localparam int FLAG_FRESH = 32;
  localparam int FLAG_ALIAS_SPILL = 64;

  // RING RESPONSE KINDS
  localparam int RING_SERVE = 0;             // served here
  localparam int RING_FORWARD = 1;           // hop count above zero
  localparam int RING_PASS = 2;              // arrived served

  // CLOCKS AND RESETS
  real period_ns = 0.937;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
  end

  always #(period_ns / 2.0) clk = ~clk;

  // The ring clock is started by the main sequence, at a phase that a run
  // may draw from its seed.
  real ring_phase_ns = 0.0;

  task automatic start_ring_clock();
    fork
      begin
        if (ring_phase_ns > 0.0)
          #(ring_phase_ns);
        forever #2.5 ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // DUT
  logic [511:0] in_tdata = '0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic         in_tlast = 1'b0;
  logic [511:0] out_tdata;
  logic [9:0]   out_tuser;
  logic         out_tvalid;
  logic         out_tready = 1'b0;
  logic         out_tlast;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_first = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_out_data;
  logic         ring_out_first;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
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

  // RUN SETTINGS
  string test = "";
  int in_gap_pct = 0;                        // extra idle cycles between rows
  int out_ready_pct = 100;                   // egress back-pressure
  int out_hold_pct = 0;                      // long egress holds
  int ring_ready_pct = 100;                  // ring output back-pressure
  int ring_gap_pct = 0;
  bit ring_poll = 1'b0;                      // read the counters all the time
  int drain_hold_stream = -1;                // hold the egress early in this stream's drain
  int hold_request = 0;                      // egress hold from a stream's last row
  bit hold_drains = 1'b0;                    // the hold is one that a drain waits behind
  int hold_stream = 0;                       // the hold waits for the beats of earlier streams
  localparam int DRAIN_HOLD_CYCLES = 3000;

  // CASES
  logic [639:0] rows_mem [MAX_ROWS];
  logic [447:0] keys_mem [MAX_KEYS];
  logic [255:0] streams_mem [MAX_STREAMS];
  int n_rows;
  int n_streams;

  function automatic logic [511:0] row_beat(int i);
    return rows_mem[i][511:0];
  endfunction
  function automatic logic [63:0] row_value(int i);
    return rows_mem[i][575:512];
  endfunction
  function automatic int row_key(int i);
    return int'(rows_mem[i][591:576]);
  endfunction
  function automatic int row_gap(int i);
    return int'(rows_mem[i][599:592]);
  endfunction
  function automatic bit row_last(int i);
    return rows_mem[i][600];
  endfunction
  function automatic int row_flags(int i);
    return int'(rows_mem[i][608:601]);
  endfunction
  function automatic int row_hold(int i);
    return int'(rows_mem[i][623:609]);
  endfunction

  function automatic logic [383:0] key_bytes(int k);
    return keys_mem[k][383:0];
  endfunction
  function automatic int key_len(int k);
    return int'(keys_mem[k][389:384]);
  endfunction
  function automatic int key_slice(int k);
    return int'(keys_mem[k][391:390]);
  endfunction
  function automatic int key_bucket(int k);
    return int'(keys_mem[k][397:392]);
  endfunction
  function automatic int key_units(int k);
    return int'(keys_mem[k][403:398]);
  endfunction
  function automatic int key_expect(int k);
    return int'(keys_mem[k][407:404]);
  endfunction

  function automatic logic [15:0] stream_reg(int s, int r);
    return streams_mem[s][16*r +: 16];
  endfunction
  function automatic int stream_first_row(int s);
    return int'(streams_mem[s][95:80]);
  endfunction
  function automatic int stream_rows(int s);
    return int'(streams_mem[s][111:96]);
  endfunction
  function automatic int stream_first_key(int s);
    return int'(streams_mem[s][127:112]);
  endfunction
  function automatic int stream_keys(int s);
    return int'(streams_mem[s][143:128]);
  endfunction
  function automatic bit stream_keeps_config(int s);
    return streams_mem[s][144];
  endfunction
  function automatic int stream_abort_after(int s);
    return int'(streams_mem[s][175:160]);
  endfunction
  function automatic int stream_hold_after_last(int s);
    return int'(streams_mem[s][191:176]);
  endfunction

  // GENERATED CASES
  // The generated spread runs and status_reset draw their keys and rows
  // from the seed, so that every seed gives a new key set. A key's slice and
  // bucket come from the CRC-32C of the masked key, computed here as the
  // hash partition does.
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;
  localparam int SPREAD_KEYS = 256;
  localparam int SPREAD_IDLE = 100;          // idle cycles between the keys and the hits
  localparam int SPREAD_HITS = 9000;
  localparam int SPREAD_SKIP = 500;          // hits before the window
  localparam int SPREAD_WINDOW = 8000;
  localparam int STATUS_RESET_KEYS = 64;
  localparam int STATUS_RESET_ROWS = 2000;

  function automatic logic [31:0] crc32c(logic [383:0] message);
    logic [31:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 383; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ CRC32C_POLY;
    end
    return crc;
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int w = 0; w < 16; w++)
      beat[32*w +: 32] = $urandom;
    return beat;
  endfunction

  function automatic logic [63:0] random_value();
    logic [63:0] value;
    value[63:32] = $urandom;
    value[31:0] = $urandom;
    return value;
  endfunction

  // Key k of a stream whose keys start at first, drawn again until it is new
  function automatic void put_key(int k, int first, int length);
    logic [511:0] beat;
    logic [383:0] key;
    logic [31:0] crc;
    bit fresh;
    fresh = 1'b0;
    while (!fresh) begin
      beat = random_beat();
      key = beat[383:0];
      for (int b = length; b < 48; b++)
        key[8*b +: 8] = 8'h00;
      fresh = 1'b1;
      for (int j = first; j < k; j++)
        if (keys_mem[j][383:0] == key)
          fresh = 1'b0;
    end
    crc = crc32c(key);
    keys_mem[k] = '0;
    keys_mem[k][383:0] = key;
    keys_mem[k][389:384] = 6'(length);
    keys_mem[k][391:390] = crc[1:0];
    keys_mem[k][397:392] = crc[7:2];
    keys_mem[k][403:398] = 6'(length == 0 ? 1 : (length + 15) / 16);
  endfunction

  // Every key makes a group, unless its bucket or its slice's key storage
  // overflows. Either outcome is then accepted for the keys there.
  function automatic void set_expectations(int first, int count);
    int pair_keys [4][64];
    int units [4];
    int slice_number;
    int bucket;
    for (int i = 0; i < 4; i++) begin
      units[i] = 0;
      for (int b = 0; b < 64; b++)
        pair_keys[i][b] = 0;
    end
    for (int k = first; k < first + count; k++) begin
      slice_number = key_slice(k);
      bucket = key_bucket(k);
      pair_keys[slice_number][bucket] += 1;
      units[slice_number] += key_units(k);
    end
    for (int k = first; k < first + count; k++)
      keys_mem[k][407:404] = (pair_keys[key_slice(k)][key_bucket(k)] <= 8 && units[key_slice(k)] <= 512)
                             ? 4'd0 : 4'd15;
  endfunction

  // A row of key k under the default key map and value lane, with the
  // length in byte 56 for byte mode
  function automatic void put_row(int i, int k, logic [63:0] value, bit length_byte, int flags, bit last);
    logic [511:0] beat;
    logic [383:0] key;
    beat = random_beat();
    key = key_bytes(k);
    for (int b = 0; b < key_len(k); b++)
      beat[8*b +: 8] = key[8*b +: 8];
    beat[447:384] = value;
    if (length_byte)
      beat[455:448] = 8'(key_len(k));
    rows_mem[i] = '0;
    rows_mem[i][511:0] = beat;
    rows_mem[i][575:512] = value;
    rows_mem[i][591:576] = 16'(k);
    rows_mem[i][600] = last;
    rows_mem[i][608:601] = 8'(flags);
  endfunction

  function automatic void put_stream(int s, logic [15:0] key_len_register, int first_row, int rows,
                                     int first_key, int keys);
    streams_mem[s] = '0;
    streams_mem[s][15:0] = key_len_register;
    streams_mem[s][31:16] = 16'h0006;
    streams_mem[s][47:32] = 16'h3210;
    streams_mem[s][63:48] = 16'h7654;
    streams_mem[s][79:64] = 16'hBA98;
    streams_mem[s][95:80] = 16'(first_row);
    streams_mem[s][111:96] = 16'(rows);
    streams_mem[s][127:112] = 16'(first_key);
    streams_mem[s][143:128] = 16'(keys);
    streams_mem[s + 1] = '0;
  endfunction

  // The generated spread runs differ in their keys' lengths alone:
  //   spread_48     every key 48 bytes
  //   spread_8_48   each key's length drawn uniformly from 8 to 48 bytes
  //   spread_mix8   each key's length drawn from the eight lengths of the
  //                 spread run (8, 12, 16, 20, 24, 32, 40 and 48 bytes)
  //   spread_32     every key 32 bytes
  //   spread_8_32   each key's length drawn uniformly from 8 to 32 bytes
  //   spread_16     every key 16 bytes
  //   spread_8_16   each key's length drawn uniformly from 8 to 16 bytes
  function automatic bit is_spread_keys_run(string name);
    return name == "spread_48" || name == "spread_8_48" || name == "spread_mix8" ||
           name == "spread_32" || name == "spread_8_32" || name == "spread_16" ||
           name == "spread_8_16";
  endfunction

  function automatic int spread_key_length();
    int mix8 [8] = '{8, 12, 16, 20, 24, 32, 40, 48};
    case (test)
      "spread_48":   return 48;
      "spread_8_48": return $urandom_range(48, 8);
      "spread_mix8": return mix8[$urandom_range(7)];
      "spread_32":   return 32;
      "spread_8_32": return $urandom_range(32, 8);
      "spread_16":   return 16;
      default:       return $urandom_range(16, 8);
    endcase
  endfunction

  // Byte mode with the length byte at 56, the other registers at their
  // reset values: every key sent once, so that each makes a group, then
  // SPREAD_IDLE idle cycles and hits on keys drawn uniformly at random.
  // in_tvalid is high in every cycle of the hits and out_tready throughout;
  // the rate is taken over SPREAD_WINDOW hits from hit SPREAD_SKIP on.
  // The figure spread_busiest_slice_reads_per_krow is the arena reads that
  // the window's hits ask of the busiest slice, per thousand rows: one read
  // a 16-byte unit of key. Above 1,000 that slice alone keeps the engine
  // under one row a cycle.
  function automatic void make_spread_keys();
    int hit;
    int k;
    int reads [4];
    int busiest;
    reads = '{0, 0, 0, 0};
    put_stream(0, 16'h3880, 0, SPREAD_KEYS + SPREAD_HITS, 0, SPREAD_KEYS);
    for (int k = 0; k < stream_keys(0); k++)
      put_key(k, 0, spread_key_length());
    set_expectations(0, stream_keys(0));
    for (int k = 0; k < stream_keys(0); k++)
      put_row(k, k, random_value(), 1'b1, 0, 1'b0);
    for (hit = 0; hit < stream_rows(0) - stream_keys(0); hit++) begin
      k = $urandom_range(stream_keys(0) - 1);
      put_row(stream_keys(0) + hit, k, random_value(), 1'b1,
              (hit >= SPREAD_SKIP && hit < SPREAD_SKIP + SPREAD_WINDOW) ? FLAG_WINDOW : 0,
              hit == SPREAD_HITS - 1);
      if (hit >= SPREAD_SKIP && hit < SPREAD_SKIP + SPREAD_WINDOW)
        reads[key_slice(k)] += key_units(k);
    end
    rows_mem[stream_keys(0)][599:592] = 8'(SPREAD_IDLE);
    busiest = 0;
    foreach (reads[i])
      if (reads[i] > busiest)
        busiest = reads[i];
    $display("FIGURE spread_busiest_slice_reads_per_krow %0d", busiest * 1000 / SPREAD_WINDOW);
  endfunction

  // One stream of 8-byte keys in fixed mode, which the short core resets
  // start again and again before it runs to its end. Values stay small, so
  // that no sum comes near the 64-bit limits.
  function automatic void make_status_reset();
    int k;
    put_stream(0, 16'h3808, 0, STATUS_RESET_ROWS, 0, STATUS_RESET_KEYS);
    for (k = 0; k < stream_keys(0); k++)
      put_key(k, 0, 8);
    set_expectations(0, stream_keys(0));
    for (int i = 0; i < stream_rows(0); i++) begin
      k = i < stream_keys(0) ? i : $urandom_range(stream_keys(0) - 1);
      put_row(i, k, 64'(longint'($urandom_range(2097152)) - 64'd1048576), 1'b0, 0, i == stream_rows(0) - 1);
    end
  endfunction

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors");
      finish_run();
    end
  end

  // MODEL OF THE COUNTERS
  longint rows_total = 0;
  longint groups_total = 0;
  longint spill_bucket_total = 0;
  longint streams_total = 0;
  longint hist_time [HISTORY];
  longint hist_rows [HISTORY];
  longint hist_groups [HISTORY];
  longint hist_spills [HISTORY];
  longint hist_streams [HISTORY];
  int hist_next = 0;
  longint core_reset_start = -1000000;
  longint core_reset_end = -1000000;
  longint ring_reset_end = -1000000;         // core cycle

  always @(posedge clk) begin
    if (cycle % longint'(HISTORY_STEP) == 0) begin
      hist_time[hist_next] <= cycle;
      hist_rows[hist_next] <= rows_total;
      hist_groups[hist_next] <= groups_total;
      hist_spills[hist_next] <= spill_bucket_total;
      hist_streams[hist_next] <= streams_total;
      hist_next <= (hist_next + 1) % HISTORY;
    end
  end

  function automatic longint counter_now(logic [7:0] address);
    case (address)
      REG_ROWS_LO: return rows_total & 64'hFFFF;
      REG_ROWS_HI: return (rows_total >> 16) & 64'hFFFF;
      REG_GROUPS: return groups_total & 64'hFFFF;
      REG_SPILL_BUCKET: return spill_bucket_total & 64'hFFFF;
      REG_STREAMS: return streams_total & 64'hFFFF;
      default: return 0;
    endcase
  endfunction

  function automatic longint counter_at(logic [7:0] address, int i);
    case (address)
      REG_ROWS_LO: return hist_rows[i] & 64'hFFFF;
      REG_ROWS_HI: return (hist_rows[i] >> 16) & 64'hFFFF;
      REG_GROUPS: return hist_groups[i] & 64'hFFFF;
      REG_SPILL_BUCKET: return hist_spills[i] & 64'hFFFF;
      REG_STREAMS: return hist_streams[i] & 64'hFFFF;
      default: return 0;
    endcase
  endfunction

  // A counter read must show a value the counter held between SNAPSHOT_AGE
  // core cycles before the header reached the node and the response; a
  // snapshot taken before a core reset may be returned until a new one arrives.
  function automatic void check_counter(logic [7:0] address, logic [15:0] value, longint sent);
    longint low;
    longint high;
    longint from;
    from = sent - SNAPSHOT_AGE;
    if (core_reset_start <= sent && sent - core_reset_start < 4 * SNAPSHOT_AGE
        && core_reset_start - SNAPSHOT_AGE < from)
      from = core_reset_start - SNAPSHOT_AGE;
    low = counter_now(address);
    high = low;
    for (int i = 0; i < HISTORY; i++) begin
      if (hist_time[i] >= from && hist_time[i] <= cycle) begin
        if (counter_at(address, i) < low)
          low = counter_at(address, i);
        if (counter_at(address, i) > high)
          high = counter_at(address, i);
      end
    end
    // A ring reset clears the copy until the next snapshot.
    if (sent - ring_reset_end < SNAPSHOT_AGE)
      low = 0;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("register 0x%02h reads %0d, counter was %0d to %0d", address, value, low, high));
  endfunction

  // RESET EDGES
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n)
      core_reset_edges <= 0;
    else if (core_reset_edges < CORE_RESET_GRACE)
      core_reset_edges <= core_reset_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n)
      ring_reset_edges <= 0;
    else if (ring_reset_edges < RING_RESET_GRACE)
      ring_reset_edges <= ring_reset_edges + 1;
  end

  // STREAM PHASES SEEN AT THE PORTS
  longint rows_open_since = -1;              // first row of the stream taken
  bit rows_closed = 1'b0;                    // its in_tlast row taken
  longint drain_hold_start = -1;
  longint drain_hold_end = -1;
  bit drain_hold_taken = 1'b0;
  int status_open_reads = 0;
  int status_drain_reads = 0;

  // RING AGENT
  typedef struct packed {
    logic        first;
    logic [15:0] data;
    logic [11:0] tag;
    logic        tracked;
  } ring_word_t;

  typedef struct {
    int          tag;
    logic [15:0] header;
    logic [15:0] data;
    int          kind;
    logic [15:0] expect_value;
    bit          exact;                      // read value must equal expect_value
    bit          idle;                       // engine idle: STATUS draining clear
  } ring_expect_t;

  ring_word_t ring_tx [$];
  ring_expect_t ring_pending [$];
  bit ring_done [MAX_TAGS];
  logic [15:0] ring_result [MAX_TAGS];
  longint ring_sent [MAX_TAGS];
  longint ring_sent_ring [MAX_TAGS];
  longint ring_rx_cycle;
  int ring_age [MAX_TAGS];
  int ring_next_tag = 1;
  logic [15:0] reg_shadow [6];
  logic [15:0] last_read [16];
  longint last_read_sent [16];
  bit idle_reads = 1'b0;
  longint ring_cycle = 0;
  bit ring_header_pending = 1'b0;
  logic [15:0] ring_rx_header;

  function automatic logic [15:0] config_mask(int r);
    case (r)
      1: return 16'h3FBF;
      2: return 16'h0007;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic void shadow_defaults();
    reg_shadow[0] = ID_VALUE;
    reg_shadow[1] = 16'h3830;
    reg_shadow[2] = 16'h0006;
    reg_shadow[3] = 16'h3210;
    reg_shadow[4] = 16'h7654;
    reg_shadow[5] = 16'hBA98;
  endfunction

  initial shadow_defaults();

  function automatic int new_tag();
    int tag;
    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag % (MAX_TAGS - 1)) + 1;
    ring_done[tag] = 1'b0;
    ring_age[tag] = 0;
    return tag;
  endfunction

  function automatic void push_word(bit first, logic [15:0] data, int tag, bit tracked);
    ring_word_t word;
    word.first = first;
    word.data = data;
    word.tag = 12'(tag);
    word.tracked = tracked;
    ring_tx.push_back(word);
  endfunction

  // Queue one frame and the response it must produce.
  function automatic int ring_frame(logic [15:0] header, logic [15:0] data);
    ring_expect_t entry;
    logic [7:0] address;
    int tag;
    tag = new_tag();
    address = header[7:0];
    entry.tag = tag;
    entry.header = header;
    entry.data = data;
    entry.exact = 1'b0;
    entry.idle = idle_reads;
    entry.expect_value = 16'h0000;
    if (header[10])
      entry.kind = RING_PASS;
    else if (header[15:12] != 4'd0)
      entry.kind = RING_FORWARD;
    else begin
      entry.kind = RING_SERVE;
      if (address <= REG_KEY_MAP2) begin
        if (header[11] && address != REG_ID)
          reg_shadow[address[2:0]] = data & config_mask(int'(address));
        entry.expect_value = reg_shadow[address[2:0]];
        entry.exact = 1'b1;
      end else if (!(address >= REG_STATUS && address <= REG_STREAMS)) begin
        entry.exact = 1'b1;
      end else if (address == REG_SPILL_ARENA) begin
        entry.exact = 1'b1;
      end
    end
    ring_pending.push_back(entry);
    push_word(1'b1, header, tag, 1'b1);
    push_word(1'b0, data, tag, 1'b0);
    return tag;
  endfunction

  function automatic logic [15:0] header_of(bit write, logic [7:0] address);
    return {4'd0, write, 1'b0, 2'b00, address};
  endfunction

  function automatic logic [15:0] header_of_tag(int tag);
    foreach (ring_pending[i])
      if (ring_pending[i].tag == tag)
        return ring_pending[i].header;
    return 16'h0000;
  endfunction

  // A lost frame leaves the queue, so later frames still match.
  function automatic void forget_frame(int tag);
    foreach (ring_pending[i]) begin
      if (ring_pending[i].tag == tag) begin
        ring_pending.delete(i);
        return;
      end
    end
  endfunction

  task automatic ring_wait(int tag);
    while (!ring_done[tag]) begin
      @(posedge ring_clk);
      ring_age[tag]++;
      if (ring_age[tag] > RING_TIMEOUT) begin
        fail($sformatf("ring frame %0d (header 0x%04h) never returned", tag, header_of_tag(tag)));
        forget_frame(tag);
        ring_done[tag] = 1'b1;
      end
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    int tag;
    tag = ring_frame(header_of(1'b0, address), 16'hA5A5);
    ring_wait(tag);
    value = ring_result[tag];
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    int tag;
    tag = ring_frame(header_of(1'b1, address), data);
    ring_wait(tag);
  endtask

  // Drop every frame in flight, as a ring reset does.
  function automatic void ring_flush();
    while (ring_pending.size() > 0) begin
      ring_done[ring_pending[0].tag] = 1'b1;
      ring_result[ring_pending[0].tag] = 16'h0000;
      void'(ring_pending.pop_front());
    end
    ring_tx.delete();
    ring_header_pending = 1'b0;
    shadow_defaults();
  endfunction

  function automatic void check_read(ring_expect_t entry, logic [15:0] value);
    logic [7:0] address;
    int slot;
    address = entry.header[7:0];
    if (entry.exact) begin
      if (value !== entry.expect_value)
        fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, value, entry.expect_value));
      return;
    end
    if (address == REG_STATUS) begin
      if (value[15:2] != 14'd0)
        fail($sformatf("STATUS reads 0x%04h, unlisted bits set", value));
      if (entry.idle && value[1])
        fail("STATUS shows draining while the engine is idle");
      if (ring_sent[entry.tag] - ring_reset_end < SNAPSHOT_AGE)
        return;
      if (drain_hold_start >= 0 && ring_sent[entry.tag] - SNAPSHOT_AGE > drain_hold_start
          && cycle < drain_hold_end) begin
        status_drain_reads++;
        if (value[1:0] != 2'b10)
          fail($sformatf("STATUS reads 0x%04h while a drain is held, expected draining and no stream open", value));
      end
      if (rows_open_since >= 0 && !rows_closed && ring_sent[entry.tag] - SNAPSHOT_AGE > rows_open_since) begin
        status_open_reads++;
        if (value[1:0] != 2'b01)
          fail($sformatf("STATUS reads 0x%04h while rows enter, expected a stream open and no drain", value));
      end
      return;
    end
    check_counter(address, value, ring_sent[entry.tag]);
    slot = int'(address[3:0]);
    if (value < last_read[slot] && address != REG_ROWS_HI
        && core_reset_end + SNAPSHOT_AGE < last_read_sent[slot]
        && ring_reset_end + SNAPSHOT_AGE < last_read_sent[slot])
      fail($sformatf("register 0x%02h went back from %0d to %0d without a core reset",
                     address, last_read[slot], value));
    last_read[slot] = value;
    last_read_sent[slot] = ring_sent[entry.tag];
  endfunction

  function automatic void ring_receive(logic [15:0] header, logic [15:0] data);
    ring_expect_t entry;
    logic [15:0] want;
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring frame 0x%04h 0x%04h with nothing outstanding", header, data));
      return;
    end
    entry = ring_pending.pop_front();
    case (entry.kind)
      RING_SERVE: want = entry.header | 16'h0400;
      RING_FORWARD: want = entry.header - 16'h1000;
      default: want = entry.header;
    endcase
    if (header !== want)
      fail($sformatf("ring header 0x%04h back, expected 0x%04h", header, want));
    if (ring_rx_cycle - ring_sent_ring[entry.tag] < 2)
      fail($sformatf("ring frame passed the node in %0d ring cycles", ring_rx_cycle - ring_sent_ring[entry.tag]));
    if (entry.kind == RING_SERVE && !entry.header[11])
      check_read(entry, data);
    else if (data !== entry.data)
      fail($sformatf("ring data 0x%04h back, expected 0x%04h unchanged", data, entry.data));
    ring_result[entry.tag] = data;
    ring_done[entry.tag] = 1'b1;
  endfunction

  // Ring input: one word a transfer, held until taken.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid && ring_in_ready) begin
      if (!ring_rst_n && ring_reset_edges >= RING_RESET_GRACE)
        fail("ring word taken during the ring reset");
      if (ring_tx.size() > 0) begin
        if (ring_tx[0].tracked) begin
          ring_sent[ring_tx[0].tag] = cycle;
          ring_sent_ring[ring_tx[0].tag] = ring_cycle;
        end
        void'(ring_tx.pop_front());
      end
    end
    if (ring_tx.size() > 0 && (ring_in_valid && !ring_in_ready || $urandom_range(99) >= ring_gap_pct)) begin
      ring_in_valid <= 1'b1;
      ring_in_first <= ring_tx[0].first;
      ring_in_data <= ring_tx[0].data;
    end else if (!(ring_in_valid && !ring_in_ready)) begin
      ring_in_valid <= 1'b0;
    end
  end

  // Ring output: frames come back in order.
  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      if (!ring_rst_n) begin
        if (ring_reset_edges >= RING_RESET_GRACE)
          fail($sformatf("ring word 0x%04h (first %0b) sent during the ring reset", ring_out_data, ring_out_first));
        ring_header_pending = 1'b0;
      end else if (ring_out_first) begin
        if (ring_header_pending)
          fail("ring header sent without its data word");
        ring_header_pending = 1'b1;
        ring_rx_header = ring_out_data;
        ring_rx_cycle = ring_cycle;
      end else if (!ring_header_pending) begin
        fail($sformatf("ring data word 0x%04h sent without a header", ring_out_data));
      end else begin
        ring_header_pending = 1'b0;
        ring_receive(ring_rx_header, ring_out_data);
      end
    end
    ring_out_ready <= $urandom_range(99) < ring_ready_pct;
  end

  // Ring input held while not taken
  logic [16:0] ring_in_held;
  bit ring_in_waiting = 1'b0;
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_waiting && !(ring_in_valid && {ring_in_first, ring_in_data} == ring_in_held))
      fail("bench dropped a ring word before it was taken");
    ring_in_waiting <= ring_in_valid && !ring_in_ready;
    ring_in_held <= {ring_in_first, ring_in_data};
  end

  // INGRESS DRIVER
  int row_ptr = 0;
  int gap_left = 0;
  bit driver_on = 1'b0;
  bit release_last [MAX_STREAMS];
  int drive_stream = 0;
  int stream_accepted [MAX_STREAMS];
  int abort_to = -1;
  int abort_check = -1;
  longint accept_cycle [MAX_ROWS];
  longint window_first = -1;
  longint window_last = -1;
  int window_rows = 0;
  longint cluster_first = -1;
  longint cluster_last = -1;
  int cluster_rows = 0;
  longint fresh_first = -1;
  longint fresh_last = -1;
  int fresh_rows = 0;
  longint collide_start [$];
  longint lone_latency [$];
  longint alias_latency [$];
  longint collide_end [$];
  longint spill_latency_max = 0;
  int spill_avail [string];
  int spill_row [string];

  // PER KEY STATE
  int exp_count [MAX_KEYS];
  logic [63:0] exp_sum [MAX_KEYS];
  int group_seen [MAX_KEYS];
  logic [63:0] group_sum [MAX_KEYS];
  logic [39:0] group_count [MAX_KEYS];
  int spill_bucket [MAX_KEYS];
  int spill_arena [MAX_KEYS];

  function automatic string spill_name(int k, logic [63:0] value);
    return $sformatf("%0d:%016h", k, value);
  endfunction

  function automatic void accept_row(int i);
    int k;
    string name;
    k = row_key(i);
    exp_count[k]++;
    exp_sum[k] += row_value(i);
    accept_cycle[i] = cycle;
    name = spill_name(k, row_value(i));
    if (spill_avail.exists(name))
      spill_avail[name]++;
    else
      spill_avail[name] = 1;
    spill_row[name] = i;
    rows_total++;
    if (stream_accepted[drive_stream] == 0) begin
      rows_open_since = cycle;
      rows_closed = 1'b0;
    end
    stream_accepted[drive_stream]++;
    if ((row_flags(i) & FLAG_WINDOW) != 0) begin
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
      window_rows++;
    end
    if ((row_flags(i) & FLAG_CLUSTER) != 0) begin
      if (cluster_first < 0)
        cluster_first = cycle;
      cluster_last = cycle;
      cluster_rows++;
    end
    if ((row_flags(i) & FLAG_FRESH) != 0) begin
      if (fresh_first < 0)
        fresh_first = cycle;
      fresh_last = cycle;
      fresh_rows++;
    end
    if ((row_flags(i) & FLAG_COLLIDE_START) != 0)
      collide_start.push_back(cycle);
    if (row_hold(i) > 0) begin
      hold_request = row_hold(i);
      hold_drains = 1'b0;
      hold_stream = drive_stream;
    end
    if (row_last(i)) begin
      rows_closed = 1'b1;
      if (stream_hold_after_last(drive_stream) > 0) begin
        hold_request = stream_hold_after_last(drive_stream);
        hold_drains = 1'b1;
        hold_stream = drive_stream;
      end
      drive_stream++;
    end
  endfunction

  // A core reset loses every row of the open stream, which then starts
  // again from its first row.
  function automatic void restart_stream(int s);
    for (int k = stream_first_key(s); k < stream_first_key(s) + stream_keys(s); k++) begin
      exp_count[k] = 0;
      exp_sum[k] = '0;
      group_seen[k] = 0;
      group_sum[k] = '0;
      group_count[k] = '0;
      spill_bucket[k] = 0;
      spill_arena[k] = 0;
    end
    spill_avail.delete();
    stream_accepted[s] = 0;
  endfunction

  function automatic bit may_offer(int i);
    if (!driver_on || i >= n_rows)
      return 1'b0;
    if (row_last(i) && !release_last[drive_stream])
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (in_tvalid && in_tready && !rst_n) begin
      if (core_reset_edges >= CORE_RESET_GRACE)
        fail("row taken during the core reset");
    end else if (in_tvalid && in_tready) begin
      accept_row(row_ptr);
      row_ptr++;
      gap_left = (row_ptr < n_rows) ? row_gap(row_ptr) : 0;
      if (in_gap_pct > 0 && $urandom_range(99) < in_gap_pct)
        gap_left += $urandom_range(4, 1);
    end
    if (abort_to >= 0 && !rst_n) begin
      rows_total = 0;
      rows_open_since = -1;
      row_ptr = stream_first_row(abort_to);
      drive_stream = abort_to;
      gap_left = 0;
      abort_to = -1;
      in_tvalid <= 1'b0;
    end
    if (!(in_tvalid && !in_tready) || !rst_n) begin
      if (gap_left > 0) begin
        gap_left--;
        in_tvalid <= 1'b0;
      end else if (may_offer(row_ptr)) begin
        in_tvalid <= 1'b1;
        in_tdata <= row_beat(row_ptr);
        in_tlast <= row_last(row_ptr);
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  // Ingress held while not taken, checked on the bench's own driver
  logic [512:0] in_held;
  bit in_waiting = 1'b0;
  always @(posedge clk) begin
    if (rst_n && in_waiting && !(in_tvalid && {in_tlast, in_tdata} == in_held))
      fail("bench dropped a row before it was taken");
    in_waiting <= in_tvalid && !in_tready && rst_n;
    in_held <= {in_tlast, in_tdata};
  end

  // Nothing is taken while the engine clears after a core reset.
  int since_release = 0;
  always @(posedge clk) begin
    if (!rst_n)
      since_release <= 0;
    else if (since_release < CLEAR_CYCLES)
      since_release <= since_release + 1;
    if (rst_n && in_tready && since_release < CLEAR_CYCLES)
      fail($sformatf("in_tready high %0d cycles after the core reset ended", since_release));
  end

  // EGRESS CHECKER
  int check_stream = 0;
  logic [522:0] out_held;
  bit out_waiting = 1'b0;
  int out_hold_left = 0;
  int key_lookup [string];
  int stream_beats = 0;

  function automatic string key_name(int length, logic [383:0] key);
    return $sformatf("%0d:%096h", length, key);
  endfunction

  function automatic void open_check(int s);
    key_lookup.delete();
    stream_beats = 0;
    if (s >= n_streams)
      return;
    for (int k = stream_first_key(s); k < stream_first_key(s) + stream_keys(s); k++)
      key_lookup[key_name(key_len(k), key_bytes(k))] = k;
  endfunction

  function automatic void close_check(int s);
    int occupancy [4][64];
    int used [4];
    int k;
    int slice_number;
    int bucket;
    for (int i = 0; i < 4; i++) begin
      used[i] = 0;
      for (int b = 0; b < 64; b++)
        occupancy[i][b] = 0;
    end
    if (stream_accepted[s] != stream_rows(s))
      fail($sformatf("stream %0d closed after %0d of %0d rows", s, stream_accepted[s], stream_rows(s)));
    for (k = stream_first_key(s); k < stream_first_key(s) + stream_keys(s); k++) begin
      if (group_seen[k] > 0) begin
        slice_number = key_slice(k);
        bucket = key_bucket(k);
        occupancy[slice_number][bucket] += 1;
        used[slice_number] += key_units(k);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (used[i] > 512)
        fail($sformatf("stream %0d: slice %0d holds %0d arena units", s, i, used[i]));
      for (int b = 0; b < 64; b++)
        if (occupancy[i][b] > 8)
          fail($sformatf("stream %0d: slice %0d bucket %0d holds %0d groups", s, i, b, occupancy[i][b]));
    end
    for (k = stream_first_key(s); k < stream_first_key(s) + stream_keys(s); k++) begin
      if (group_seen[k] > 1)
        fail($sformatf("stream %0d key %0d: %0d groups", s, k, group_seen[k]));
      if (group_seen[k] > 0) begin
        if (spill_bucket[k] + spill_arena[k] > 0)
          fail($sformatf("stream %0d key %0d: a group and %0d spills", s, k, spill_bucket[k] + spill_arena[k]));
        if (group_count[k] != 40'(exp_count[k]) || group_sum[k] != exp_sum[k])
          fail($sformatf("stream %0d key %0d: SUM %016h COUNT %0d, expected %016h COUNT %0d",
                         s, k, group_sum[k], group_count[k], exp_sum[k], exp_count[k]));
        if (key_expect(k) != 15 && key_expect(k) != 0)
          fail($sformatf("stream %0d key %0d: a group where the rows of its bucket in order spill", s, k));
        continue;
      end
      if (spill_bucket[k] + spill_arena[k] != exp_count[k])
        fail($sformatf("stream %0d key %0d: %0d rows, %0d spilled, no group",
                       s, k, exp_count[k], spill_bucket[k] + spill_arena[k]));
      if (spill_bucket[k] > 0 && occupancy[key_slice(k)][key_bucket(k)] != 8)
        fail($sformatf("stream %0d key %0d: bucket-full spill with %0d groups in slice %0d bucket %0d",
                       s, k, occupancy[key_slice(k)][key_bucket(k)], key_slice(k), key_bucket(k)));
      if (spill_arena[k] > 0 && 512 - used[key_slice(k)] >= key_units(k))
        fail($sformatf("stream %0d key %0d: arena-full spill with %0d units free in slice %0d",
                       s, k, 512 - used[key_slice(k)], key_slice(k)));
      if (key_expect(k) == 0)
        fail($sformatf("stream %0d key %0d: spilled where the rows of its bucket in order make a group", s, k));
      if (key_expect(k) == 1 && spill_arena[k] > 0)
        fail($sformatf("stream %0d key %0d: arena-full spill, expected bucket-full", s, k));
    end
    $display("stream %0d checked: %0d rows, %0d beats, cycle %0d", s, stream_accepted[s], stream_beats, cycle);
  endfunction

  function automatic void take_beat(logic [511:0] data, logic [9:0] user, logic last);
    int kind;
    int length;
    int k;
    logic [383:0] key;
    logic [127:0] payload;
    string name;
    kind = int'(user[1:0]);
    length = int'(user[7:2]);
    key = data[383:0];
    payload = data[511:384];
    stream_beats++;
    if (check_stream >= n_streams) begin
      fail($sformatf("egress beat of kind %0d after the last stream", kind));
      return;
    end
    if (kind == 3) begin
      fail("egress beat of the unused kind 3");
    end else begin
      if (length > 48)
        fail($sformatf("egress key length %0d", length));
      else if (length < 48 && (key >> (8 * length)) != '0)
        fail($sformatf("egress key of length %0d has bytes set past its length", length));
      if (kind == 0 && payload[127:104] != '0)
        fail("group word bits 127:104 not zero");
      if (kind != 0 && payload[127:64] != '0)
        fail("spill payload bits 127:64 not zero");
      if (kind != 0 && last)
        fail("tlast on a spill beat");
      if (!key_lookup.exists(key_name(length, key))) begin
        fail($sformatf("stream %0d: egress beat of kind %0d with a key of length %0d that no row had",
                       check_stream, kind, length));
      end else begin
        k = key_lookup[key_name(length, key)];
        if (int'(user[9:8]) != key_slice(k))
          fail($sformatf("key %0d leaves from slice %0d, it hashes to slice %0d", k, user[9:8], key_slice(k)));
        if (kind == 0) begin
          if (check_stream == drain_hold_stream && !drain_hold_taken) begin
            drain_hold_taken = 1'b1;
            drain_hold_start = cycle;
            drain_hold_end = cycle + DRAIN_HOLD_CYCLES;
            out_hold_left = DRAIN_HOLD_CYCLES;
          end
          group_seen[k]++;
          group_sum[k] = payload[63:0];
          group_count[k] = payload[103:64];
          groups_total++;
        end else begin
          name = spill_name(k, payload[63:0]);
          if (!spill_avail.exists(name) || spill_avail[name] == 0) begin
            fail($sformatf("stream %0d: spill of key %0d matches no row taken", check_stream, k));
          end else begin
            spill_avail[name]--;
            if (cycle - accept_cycle[spill_row[name]] > spill_latency_max)
              spill_latency_max = cycle - accept_cycle[spill_row[name]];
            if ((row_flags(spill_row[name]) & FLAG_COLLIDE_END) != 0)
              collide_end.push_back(cycle);
            if ((row_flags(spill_row[name]) & FLAG_LONE_SPILL) != 0)
              lone_latency.push_back(cycle - accept_cycle[spill_row[name]]);
            if ((row_flags(spill_row[name]) & FLAG_ALIAS_SPILL) != 0)
              alias_latency.push_back(cycle - accept_cycle[spill_row[name]]);
          end
          if (kind == 1) begin
            spill_bucket[k]++;
            spill_bucket_total++;
          end else begin
            spill_arena[k]++;
          end
        end
      end
    end
    if (last) begin
      close_check(check_stream);
      streams_total++;
      check_stream++;
      open_check(check_stream);
    end
  endfunction


  always @(posedge clk) begin
    if (out_tvalid && out_tready) begin
      if (!rst_n && core_reset_edges >= CORE_RESET_GRACE)
        fail("egress beat sent during the core reset");
      else if (rst_n)
        take_beat(out_tdata, out_tuser, out_tlast);
    end
    if (abort_check >= 0 && !rst_n) begin
      groups_total = 0;
      spill_bucket_total = 0;
      streams_total = 0;
      check_stream = abort_check;
      open_check(abort_check);
      abort_check = -1;
    end
    if (rst_n && out_waiting && !(out_tvalid && {out_tlast, out_tuser, out_tdata} == out_held))
      fail("egress beat changed or withdrawn before it was taken");
    out_waiting <= out_tvalid && !out_tready && rst_n;
    out_held <= {out_tlast, out_tuser, out_tdata};
    // A hold from the stream's last row covers the rows still resolving
    // and a drain that ends while beats wait in the merge. It starts once
    // the beats of earlier streams have left.
    if (hold_request > 0 && check_stream >= hold_stream) begin
      out_hold_left = hold_request;
      if (hold_drains) begin
        drain_hold_start = cycle;
        drain_hold_end = cycle + longint'(hold_request);
      end
      hold_request = 0;
    end
    if (out_hold_left > 0) begin
      out_hold_left--;
      out_tready <= 1'b0;
    end else if (out_hold_pct > 0 && $urandom_range(999) < out_hold_pct) begin
      out_hold_left = $urandom_range(200, 40);
      out_tready <= 1'b0;
    end else begin
      out_tready <= $urandom_range(99) < out_ready_pct;
    end
  end

  // AXI4-Stream rule at the egress
  property held_until_taken;
    @(posedge clk) disable iff (!rst_n)
      out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tuser) && $stable(out_tlast);
  endproperty
  assert property (held_until_taken)
    else $error("egress valid beat not held until taken");

  property ring_held_until_taken;
    @(posedge ring_clk) disable iff (!ring_rst_n)
      ring_out_valid && !ring_out_ready |=> ring_out_valid && $stable(ring_out_data) && $stable(ring_out_first);
  endproperty
  assert property (ring_held_until_taken)
    else $error("ring output word not held until taken");

  // RESETS
  // Resets change on the falling edge to keep them apart from the bench's
  // own clocked processes. Ingress and egress switch streams at the first
  // rising edge that sees rst_n low.
  task automatic core_reset(int next_stream);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_start = cycle;
    abort_to = next_stream;
    abort_check = next_stream;
    $display("core reset at cycle %0d, stream %0d next", cycle, next_stream);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    core_reset_end = cycle;
  endtask

  // Short core resets in mid-traffic, each from a random point between two
  // clk edges over 5 to 15 rising edges, with the ring clock free-running.
  // Five is the shortest pulse that the reset pin takes. Stream 0 starts
  // again after each reset.
  int status_resets_done = 0;
  longint status_traffic_rows = 0;
  longint status_traffic_cycles = 0;

  task automatic short_core_resets();
    int edges;
    int inside_ps;
    inside_ps = int'(period_ns * 1000.0) - 40;
    for (int r = 0; r < STATUS_RESETS; r++) begin
      repeat ($urandom_range(500, 40)) @(posedge clk);
      #(real'($urandom_range(inside_ps, 10)) / 1000.0);
      if (rows_open_since >= 0) begin
        status_traffic_rows += rows_total;
        status_traffic_cycles += cycle - rows_open_since;
      end
      edges = $urandom_range(STATUS_RESET_LONGEST, CORE_RESET_GRACE);
      rst_n = 1'b0;
      core_reset_start = cycle;
      abort_to = 0;
      abort_check = 0;
      restart_stream(0);
      repeat (edges) @(posedge clk);
      #(real'($urandom_range(inside_ps, 10)) / 1000.0);
      rst_n = 1'b1;
      core_reset_end = cycle;
      status_resets_done++;
    end
    $display("%0d core resets of %0d to %0d cycles, ring clock phase %0d ps", status_resets_done,
             CORE_RESET_GRACE, STATUS_RESET_LONGEST, longint'(ring_phase_ns * 1000.0));
  endtask

  task automatic ring_reset_mid_frame();
    int tag;
    // Send a header alone, then cut the frame with the reset.
    tag = new_tag();
    push_word(1'b1, header_of(1'b1, REG_VALUE), tag, 1'b0);
    while (ring_tx.size() > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("ring reset at cycle %0d", cycle);
    repeat (RING_RESET_GRACE) @(negedge ring_clk);
    ring_flush();
    // The access waits through the reset and must be taken when it ends.
    tag = ring_frame(header_of(1'b0, REG_KEY_LEN), 16'h0000);
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_end = cycle;
    ring_wait(tag);
    read_config_defaults();
  endtask

  // SEQUENCES
  task automatic read_config_defaults();
    logic [15:0] value;
    for (int a = 0; a <= 5; a++)
      ring_read(8'(a), value);
  endtask

  task automatic read_reset_values();
    int tag;
    logic [7:0] addresses [$];
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
                  8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h80, 8'hFF};
    foreach (addresses[i]) begin
      tag = ring_frame(header_of(1'b0, addresses[i]), 16'hFFFF);
      ring_pending[ring_pending.size() - 1].exact = 1'b1;
      ring_wait(tag);
    end
  endtask

  task automatic write_config(int s);
    for (int r = 1; r <= 5; r++)
      if (reg_shadow[r] != stream_reg(s, r - 1))
        ring_write(8'(r), stream_reg(s, r - 1));
  endtask

  task automatic ring_register_tests();
    logic [15:0] value;
    int tag;
    // Every register written and read back
    for (int a = 0; a < 16; a++) begin
      ring_write(8'(a), 16'hFFFF);
      ring_read(8'(a), value);
      ring_write(8'(a), 16'h0000);
      ring_read(8'(a), value);
      ring_write(8'(a), 16'h5A5A ^ 16'(a));
      ring_read(8'(a), value);
    end
    // A write changes its own register alone: every configuration
    // register set to all ones, one written to zero, all read back; then
    // the same with the others at zero and the one written to all ones.
    for (int ones = 1; ones >= 0; ones--) begin
      for (int a = 1; a <= 5; a++) begin
        for (int b = 1; b <= 5; b++)
          ring_write(8'(b), ones ? 16'hFFFF : 16'h0000);
        ring_write(8'(a), ones ? 16'h0000 : 16'hFFFF);
        for (int b = 0; b <= 5; b++)
          ring_read(8'(b), value);
      end
    end
    ring_write(8'h47, 16'h1234);
    ring_read(8'h47, value);
    ring_write(8'hFF, 16'hFFFF);
    ring_read(8'hFF, value);
    // Frames for nodes further on, and frames already served
    for (int hop = 1; hop < 16; hop++) begin
      tag = ring_frame({4'(hop), 1'b1, 1'b0, 2'b00, REG_KEY_LEN}, 16'h0081);
      tag = ring_frame({4'(hop), 1'b0, 1'b0, 2'b00, REG_VALUE}, 16'h1111);
      tag = ring_frame({4'(hop), 1'b1, 1'b1, 2'b00, REG_KEY_MAP0}, 16'h0F0F);
      tag = ring_frame({4'(hop), 1'b0, 1'b1, 2'b00, REG_ID}, 16'h2222);
    end
    tag = ring_frame({4'd0, 1'b1, 1'b1, 2'b00, REG_KEY_MAP1}, 16'hDEAD);
    ring_wait(tag);
    for (int a = 0; a <= 5; a++)
      ring_read(8'(a), value);
    // A data word alone, and a header without its data word, are dropped.
    tag = new_tag();
    push_word(1'b0, 16'h7777, tag, 1'b0);
    push_word(1'b1, header_of(1'b1, REG_KEY_MAP2), tag, 1'b0);
    ring_write(REG_KEY_MAP1, 16'h1357);
    ring_read(REG_KEY_MAP2, value);
    ring_read(REG_KEY_MAP1, value);
    // Back to the reset values
    ring_write(REG_KEY_LEN, 16'h3830);
    ring_write(REG_VALUE, 16'h0006);
    ring_write(REG_KEY_MAP0, 16'h3210);
    ring_write(REG_KEY_MAP1, 16'h7654);
    ring_write(REG_KEY_MAP2, 16'hBA98);
  endtask

  task automatic poll_counters();
    logic [15:0] value;
    logic [7:0] addresses [$];
    addresses = '{REG_ROWS_LO, REG_GROUPS, REG_SPILL_BUCKET, REG_STREAMS, REG_ROWS_HI,
                  REG_STATUS, REG_SPILL_ARENA};
    while (ring_poll) begin
      foreach (addresses[i]) begin
        ring_read(addresses[i], value);
      end
    end
  endtask

  task automatic final_counters();
    logic [15:0] value;
    idle_reads = 1'b1;
    repeat (1000) @(posedge clk);
    ring_read(REG_ROWS_LO, value);
    if (value != 16'(rows_total)) fail($sformatf("ROWS_LO %0d, expected %0d", value, rows_total));
    ring_read(REG_ROWS_HI, value);
    if (value != 16'(rows_total >> 16)) fail($sformatf("ROWS_HI %0d", value));
    ring_read(REG_GROUPS, value);
    if (value != 16'(groups_total)) fail($sformatf("GROUPS %0d, expected %0d", value, groups_total));
    ring_read(REG_SPILL_BUCKET, value);
    if (value != 16'(spill_bucket_total))
      fail($sformatf("SPILL_BUCKET %0d, expected %0d", value, spill_bucket_total));
    ring_read(REG_SPILL_ARENA, value);
    ring_read(REG_STREAMS, value);
    if (value != 16'(streams_total)) fail($sformatf("STREAMS %0d, expected %0d", value, streams_total));
    ring_read(REG_STATUS, value);
    ring_read(REG_ID, value);
    $display("counters: rows %0d groups %0d bucket spills %0d streams %0d",
             rows_total, groups_total, spill_bucket_total, streams_total);
    $display("STATUS reads checked: %0d with rows entering, %0d in a held drain",
             status_open_reads, status_drain_reads);
  endtask

  task automatic print_figures();
    longint total;
    longint rate;
    real per_row;
    real lone;
    // Both windows must take one row a cycle, within 1%: rows spread over
    // the slices, and one group back to back once its insertion has landed.
    if (window_rows > 1) begin
      total = window_last - window_first + 1;
      rate = longint'(window_rows) * 1000 / total;
      if (test == "spread")
        $display("FIGURE spread_rows_per_kcycle %0d", rate);
      else if (is_spread_keys_run(test))
        $display("FIGURE %s_rows_per_kcycle %0d", test, rate);
      else
        $display("FIGURE same_group_rows_per_kcycle %0d", rate);
      if (rate < (is_spread_keys_run(test) ? MIN_SPREAD_KEYS_ROWS_PER_KCYCLE : MIN_ROWS_PER_KCYCLE))
        fail($sformatf("%0d rows in %0d cycles, below one row a cycle", window_rows, total));
    end else if (test == "spread" || test == "r10_clustered_48" || is_spread_keys_run(test)) begin
      fail("throughput window not measured");
    end
    if (test == "status_reset") begin
      $display("FIGURE status_reset_core_resets %0d", status_resets_done);
      if (status_traffic_cycles > 0)
        $display("FIGURE status_reset_rows_per_kcycle %0d", status_traffic_rows * 1000 / status_traffic_cycles);
      if (status_resets_done != STATUS_RESETS)
        fail($sformatf("%0d of %0d core resets made", status_resets_done, STATUS_RESETS));
    end
    if (cluster_rows > 1)
      $display("FIGURE clustered_rows_per_kcycle %0d",
               longint'(cluster_rows) * 1000 / (cluster_last - cluster_first + 1));
    if (fresh_rows > 1)
      $display("FIGURE new_group_rows_per_kcycle %0d",
               longint'(fresh_rows) * 1000 / (fresh_last - fresh_first + 1));
    // Only a fingerprint equal to a stored key's makes the slice compare
    // it, so an alias spill that takes no longer than a lone one shows a
    // fingerprint other than the CRC-16 of the key.
    if (test == "collide" || test == "r9_alias") begin
      if (lone_latency.size() == 0 || alias_latency.size() == 0) begin
        fail("alias and lone spills not measured");
      end else begin
        lone = 0.0;
        foreach (lone_latency[i])
          lone += real'(lone_latency[i]);
        lone = lone / real'(lone_latency.size());
        $display("FIGURE lone_spill_latency_cycles %0.1f", lone);
        foreach (alias_latency[i])
          if (real'(alias_latency[i]) < lone + 1.0)
            fail($sformatf("alias spill %0d took %0d cycles, a lone spill %0.1f: its fingerprint matched no stored key",
                           i, alias_latency[i], lone));
        $display("FIGURE alias_spill_latency_cycles %0d", alias_latency[0]);
      end
    end
    if (test == "collide") begin
      if (collide_start.size() == 0 || collide_end.size() != collide_start.size() || lone_latency.size() == 0) begin
        fail("collide bursts not measured");
      end else begin
        total = 0;
        foreach (collide_start[i])
          total += collide_end[i] - collide_start[i];
        per_row = (real'(total) / real'(collide_start.size()) - lone) / 8.0;
        $display("FIGURE collide_cycles_per_row %0.1f", per_row);
        if (per_row > real'(MAX_COLLIDE_CYCLES))
          fail($sformatf("colliding new keys took %0.1f cycles a row", per_row));
      end
    end
    $display("longest spill latency %0d cycles", spill_latency_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Abort a stream partway with a core reset.
  task automatic abort_stream(int s);
    while (!(stream_accepted[s] >= stream_abort_after(s)))
      @(posedge clk);
    core_reset(s + 1);
  endtask

  // Hold back the stream's last row until its side activity is done.
  task automatic stream_hooks(int s);
    if (stream_abort_after(s) > 0) begin
      abort_stream(s);
      return;
    end
    if (test == "status_reset" && s == 0)
      short_core_resets();
    if (test == "ring_reset" && s == 0) begin
      while (!(stream_accepted[0] >= 300))
        @(posedge clk);
      ring_write(REG_KEY_LEN, 16'h0885);
      ring_write(REG_VALUE, 16'h0002);
      ring_write(REG_KEY_MAP2, 16'h0000);
      ring_reset_mid_frame();
    end
  endtask

  initial begin
    int s;
    int seed;
    logic [15:0] value;
    int tag;

    for (int i = 0; i < MAX_STREAMS; i++) begin
      release_last[i] = 1'b0;
      stream_accepted[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      hist_time[i] = -1;
      hist_rows[i] = 0;
      hist_groups[i] = 0;
      hist_spills[i] = 0;
      hist_streams[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      last_read[i] = 0;
      last_read_sent[i] = 0;
    end
    for (int k = 0; k < MAX_KEYS; k++) begin
      exp_count[k] = 0;
      exp_sum[k] = '0;
      group_seen[k] = 0;
      group_sum[k] = '0;
      group_count[k] = '0;
      spill_bucket[k] = 0;
      spill_arena[k] = 0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test given");
      errors++;
      finish_run();
    end
    case (test)
      "spread", "collide", "r10_clustered_48", "r9_alias", "r1_stale_directory", "r4_stream_barrier",
      "spread_48", "spread_8_48", "spread_mix8", "spread_32", "spread_8_32", "spread_16",
      "spread_8_16": ;
      "spill_storm_backpressure": begin
        out_ready_pct = 40;
        out_hold_pct = 8;
      end
      "r2_bounce_after_done": begin
        out_ready_pct = 30;
        out_hold_pct = 10;
      end
      "core_reset": begin
        out_ready_pct = 60;
        in_gap_pct = 10;
      end
      "ring_reset": begin
        in_gap_pct = 20;
        ring_ready_pct = 70;
      end
      "r5_ring_during_core_reset": begin
        out_ready_pct = 50;
        out_hold_pct = 4;
        ring_ready_pct = 60;
        in_gap_pct = 50;
        ring_poll = 1'b1;
        drain_hold_stream = 1;
      end
      "ring_registers": begin
        out_ready_pct = 80;
        ring_ready_pct = 50;
        ring_gap_pct = 30;
      end
      "status_reset": begin
        ring_poll = 1'b1;
      end
      default: begin
        $display("unknown test %s", test);
        errors++;
        finish_run();
      end
    endcase
    seed = test.len() * 7919 + 17;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test == "status_reset")
      ring_phase_ns = real'($urandom_range(4999)) / 1000.0;
    start_ring_clock();

    if (is_spread_keys_run(test)) begin
      make_spread_keys();
    end else if (test == "status_reset") begin
      make_status_reset();
    end else begin
      $readmemh({"tests/cases/", test, ".rows.hex"}, rows_mem);
      $readmemh({"tests/cases/", test, ".keys.hex"}, keys_mem);
      $readmemh({"tests/cases/", test, ".streams.hex"}, streams_mem);
    end
    n_streams = 0;
    while (n_streams < MAX_STREAMS && stream_rows(n_streams) != 0)
      n_streams++;
    n_rows = stream_first_row(n_streams - 1) + stream_rows(n_streams - 1);
    $display("test %s: %0d streams, %0d rows, clk period %0.3f ns, seed %0d", test, n_streams, n_rows, period_ns, seed);
    open_check(0);

    // Both resets from power-on. A read waits through the ring reset.
    repeat (2 * RING_RESET_GRACE) @(posedge ring_clk);
    tag = ring_frame(header_of(1'b0, REG_ID), 16'h0000);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(tag);
    read_reset_values();
    if (test == "ring_registers")
      ring_register_tests();
    if (!stream_keeps_config(0))
      write_config(0);

    // The first row waits through the core reset.
    driver_on = 1'b1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    if (ring_poll)
      fork
        poll_counters();
      join_none

    for (s = 0; s < n_streams; s++) begin
      while (stream_rows(s) > 1 && !(drive_stream > s || stream_accepted[s] > 0))
        @(posedge clk);
      if (s + 1 < n_streams && !stream_keeps_config(s + 1))
        write_config(s + 1);
      stream_hooks(s);
      release_last[s] = 1'b1;
    end
    while (!(check_stream >= n_streams))
      @(posedge clk);
    ring_poll = 1'b0;
    final_counters();
    print_figures();
    finish_run();
  end

  // WATCHDOG
  longint last_progress = 0;
  always @(posedge clk) begin
    if ((in_tvalid && in_tready) || (out_tvalid && out_tready) || !rst_n)
      last_progress <= cycle;
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles: row %0d of %0d, stream %0d driven, %0d checked, in_tvalid %0b in_tready %0b out_tvalid %0b",
                     STALL_CYCLES, row_ptr, n_rows, drive_stream, check_stream, in_tvalid, in_tready, out_tvalid));
      finish_run();
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
  end

endmodule
