// Drain walk of the slice groups and the directory clear after drain and reset.
module gbe_slice_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         drain_start,
  output logic         drain_done,
  input  logic         pipeline_idle,
  output logic         open,
  output logic         active,
  output logic         clear,          // a cycle after the last directory word

  // GROUP STATE
  input  logic [511:0] way_valid,
  input  logic         held_valid,
  input  logic [8:0]   held_group,
  input  logic [104:0] held_word,

  // DIRECTORY PORT
  output logic         dir_ce,
  output logic         dir_we,
  output logic [5:0]   dir_addr,
  input  logic [255:0] dir_rdata,

  // ARENA PORTS
  output logic         arena_ce,
  output logic [7:0]   arena_addr0,
  output logic [7:0]   arena_addr1,
  input  logic [127:0] arena_rdata0,
  input  logic [127:0] arena_rdata1,

  // ACCUMULATOR PORTS
  output logic [1:0]   acc_ce,
  output logic [7:0]   acc_addr,
  input  logic [104:0] acc_rdata0,
  input  logic [104:0] acc_rdata1,

  // RESULT BUFFER
  input  logic [2:0]   free_entries,
  input  logic         buffer_empty,
  output logic         beat,
  output logic [383:0] beat_key,
  output logic [5:0]   beat_len,
  output logic [104:0] beat_payload
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    SCAN,
    ENTRY,
    TAIL,
    HEAD,
    PUSH,
    CLEAR,
    FLUSH
  } state_t;

  state_t     state;
  logic       opened;
  logic [8:0] group;
  logic [8:0] group_next;
  logic       group_valid;
  logic [5:0] bucket_count;
  logic       bank;

  assign bank = group[3] ^ group[0];

  // GROUP ENTRY
  logic [14:0]  way_entry;
  logic [8:0]   pointer;
  logic [5:0]   length;
  logic [8:0]   tail_unit;
  logic [127:0] tail_key;
  logic [104:0] payload;
  logic         entry_clk;
  logic         head_clk;

  assign way_entry = dir_rdata[32*group[2:0] +: 15];
  assign tail_unit = pointer + 9'd2;

  gbe_icg u_icg_entry (
    .clk     (clk),
    .enable  (state == ENTRY),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    pointer <= way_entry[14:6];
    length  <= way_entry[5:0];
  end

  gbe_icg u_icg_head (
    .clk     (clk),
    .enable  (state == HEAD),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  // A group still in the accumulator register is newer than its SRAM word.
  always_ff @(posedge head_clk) begin
    tail_key <= pointer[0] ? arena_rdata1 : arena_rdata0;
    if (held_valid && held_group == group)
      payload <= held_word;
    else if (bank)
      payload <= acc_rdata1;
    else
      payload <= acc_rdata0;
  end

  // GROUP COUNT
  always_comb begin
    group_next = group;
    if (state == SETTLE)
      group_next = 9'd0;
    else if ((state == SCAN && !group_valid) || state == PUSH)
      group_next = group + 9'd1;
  end

  // The valid bits hold still during the walk. The walk keeps the eight
  // bits of its bucket and fetches those of the next bucket a bucket ahead,
  // to keep the 512-way lookup out of the state logic.
  logic [7:0] bucket_valid;
  logic [7:0] following_valid;
  logic [5:0] following_bucket;

  assign following_bucket = group[8:3] + 6'd1;
  assign group_valid      = bucket_valid[group[2:0]];

  always_ff @(posedge clk) begin
    group           <= group_next;
    following_valid <= way_valid[8*following_bucket +: 8];
    if (state == SETTLE)
      bucket_valid <= way_valid[7:0];
    else if (group_next[8:3] != group[8:3])
      bucket_valid <= following_valid;
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= CLEAR;
      bucket_count <= 6'd0;
      opened       <= 1'b0;
      drain_done   <= 1'b0;
      clear        <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      clear      <= (state == CLEAR) && (bucket_count == 6'd63);
      case (state)
        IDLE: begin
          if (drain_start)
            state <= SETTLE;
        end
        SETTLE: begin
          if (pipeline_idle)
            state <= SCAN;
        end
        SCAN: begin
          if (!group_valid) begin
            if (group == 9'd511)
              state <= CLEAR;
          end else if (free_entries != 3'd0) begin
            state <= ENTRY;
          end
        end
        ENTRY: begin
          state <= TAIL;
        end
        TAIL: begin
          state <= HEAD;
        end
        HEAD: begin
          state <= PUSH;
        end
        PUSH: begin
          if (group == 9'd511)
            state <= CLEAR;
          else
            state <= SCAN;
        end
        CLEAR: begin
          bucket_count <= bucket_count + 6'd1;
          if (bucket_count == 6'd63)
            state <= FLUSH;
        end
        FLUSH: begin
          if (buffer_empty) begin
            state      <= IDLE;
            opened     <= 1'b1;
            drain_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign open   = opened && (state == IDLE);
  assign active = (state != IDLE) && (state != SETTLE) && (state != FLUSH);

  // SRAM ACCESS
  // The walk reads the directory word, then the key's third unit with the
  // accumulator word, then its first two units, which go out with the beat.
  assign dir_ce   = ((state == SCAN) && group_valid && (free_entries != 3'd0)) || (state == CLEAR);
  assign dir_we   = (state == CLEAR);
  assign dir_addr = (state == CLEAR) ? bucket_count : group[8:3];

  logic [8:0] read_unit;

  assign read_unit   = (state == TAIL) ? tail_unit : pointer;
  assign arena_ce    = (state == TAIL) || (state == HEAD);
  assign arena_addr1 = read_unit[8:1];
  assign arena_addr0 = read_unit[8:1] + 8'(read_unit[0]);

  assign acc_ce   = (state == TAIL) ? (bank ? 2'b10 : 2'b01) : 2'b00;
  assign acc_addr = {group[8:3], group[2:1]};

  // BEAT
  // Units past the key's own are another key's, so they are zeroed.
  logic [255:0] window;
  logic [1:0]   units;

  assign window = pointer[0] ? {arena_rdata0, arena_rdata1} : {arena_rdata1, arena_rdata0};

  always_comb begin
    if (length > 6'd32)
      units = 2'd3;
    else if (length > 6'd16)
      units = 2'd2;
    else
      units = 2'd1;
  end

  assign beat              = (state == PUSH);
  assign beat_key[127:0]   = window[127:0];
  assign beat_key[255:128] = (units != 2'd1) ? window[255:128] : 128'd0;
  assign beat_key[383:256] = (units == 2'd3) ? tail_key : 128'd0;
  assign beat_len          = length;
  assign beat_payload      = payload;

endmodule
