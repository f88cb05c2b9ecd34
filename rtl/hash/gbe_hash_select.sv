// Key word select, length mask and value extract of the hash partition.
module gbe_hash_select (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  input  logic [47:0]  cfg_key_map,
  input  logic         cfg_len_mode,
  input  logic [5:0]   cfg_len_fixed,
  input  logic [5:0]   cfg_len_index,
  input  logic [2:0]   cfg_value_lane,
  input  logic         cfg_load,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic         beat_last,

  output logic         key_valid,
  input  logic         key_ready,
  output logic [383:0] key_data,
  output logic [5:0]   key_len,
  output logic [63:0]  key_value,
  output logic         key_last
);

  localparam int KEY_WORDS = 12;
  localparam int KEY_BYTES = 48;
  localparam int LANES     = 4;

  function automatic logic [5:0] byte_length(input logic [7:0] length_byte);
    return (length_byte > 8'(KEY_BYTES)) ? 6'(KEY_BYTES) : length_byte[5:0];
  endfunction

  // CONFIGURATION
  logic        config_clk;
  logic [47:0] key_map [LANES];   // one copy for each byte lane of the key words
  logic        len_mode;
  logic [5:0]  len_fixed;       // already limited to 48
  logic [5:0]  len_index;
  logic [2:0]  value_lane;

  gbe_icg u_config_icg (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      key_map[lane] <= cfg_key_map;
    end
    len_mode   <= cfg_len_mode;
    len_fixed  <= byte_length({2'b00, cfg_len_fixed});
    len_index  <= cfg_len_index;
    value_lane <= cfg_value_lane;
  end

  // STAGE CONTROL
  logic select_valid;
  logic select_ready;
  logic select_load;
  logic mask_ready;
  logic mask_load;

  assign mask_ready   = ~key_valid | key_ready;
  assign select_ready = ~select_valid | mask_ready;
  assign select_load  = beat_valid & select_ready;
  assign mask_load    = select_valid & mask_ready;
  assign beat_ready   = select_ready;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      select_valid <= 1'b0;
      key_valid    <= 1'b0;
    end else begin
      if (select_ready) begin
        select_valid <= beat_valid;
      end
      if (mask_ready) begin
        key_valid <= select_valid;
      end
    end
  end

  // FIRST SELECT LEVEL
  // Each half of the beat (words 0 to 7 and 8 to 15) gives every key word one
  // candidate and the value one lane. The halves lie on either side of the
  // record pins, and this keeps the wires that leave each half to one
  // candidate per key word. Length candidate g is byte INDEX[3:0] of words 4g
  // to 4g+3.
  logic [31:0] candidate [KEY_WORDS][2];
  logic [63:0] value_candidate [2];
  logic [5:0]  length_candidate [4];
  logic        select_last;
  logic        select_clk;

  gbe_icg u_select_icg (
    .clk     (clk),
    .enable  (select_load),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int word = 0; word < KEY_WORDS; word++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          candidate[word][half][8 * lane +: 8] <= beat_data[32 * (8 * half + int'(key_map[lane][4 * word +: 3])) + 8 * lane +: 8];
        end
      end
      value_candidate[half] <= beat_data[256 * half + 64 * int'(value_lane[1:0]) +: 64];
    end
    for (int group = 0; group < 4; group++) begin
      length_candidate[group] <= len_mode ? byte_length(beat_data[128 * group + 8 * int'(len_index[3:0]) +: 8]) : len_fixed;
    end
    select_last <= beat_last;
  end

  // SECOND SELECT LEVEL AND LENGTH MASK
  logic [5:0]           mask_len;
  logic [KEY_BYTES-1:0] byte_keep;
  logic [383:0]         selected_key;
  logic                 mask_clk;

  assign mask_len = length_candidate[len_index[5:4]];

  always_comb begin
    for (int key_byte = 0; key_byte < KEY_BYTES; key_byte++) begin
      byte_keep[key_byte] = mask_len > 6'(key_byte);
    end
  end

  always_comb begin
    for (int word = 0; word < KEY_WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        selected_key[32 * word + 8 * lane +: 8] = candidate[word][key_map[lane][4 * word + 3]][8 * lane +: 8];
      end
    end
  end

  gbe_icg u_mask_icg (
    .clk     (clk),
    .enable  (mask_load),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int key_byte = 0; key_byte < KEY_BYTES; key_byte++) begin
      key_data[8 * key_byte +: 8] <= selected_key[8 * key_byte +: 8] & {8{byte_keep[key_byte]}};
    end
    key_len   <= mask_len;
    key_value <= value_candidate[value_lane[2]];
    key_last  <= select_last;
  end

endmodule
