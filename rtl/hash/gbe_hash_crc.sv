// CRC partial sums per key word and their combine for the hash partition.
module gbe_hash_crc (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [383:0] key_data,
  input  logic [5:0]   key_len,
  input  logic [63:0]  key_value,
  input  logic         key_last,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [383:0] record_key,
  output logic [5:0]   record_len,
  output logic [63:0]  record_value,
  output logic         record_last,
  output logic [7:0]   record_crc32,      // CRC-32C bits 7:0
  output logic [15:0]  record_crc16
);

  localparam int          KEY_WORDS  = 12;
  localparam logic [31:0] CRC32_POLY = 32'h1EDC6F41;
  localparam logic [15:0] CRC16_POLY = 16'h1021;

  // CONTRIBUTION OF ONE KEY WORD
  // Both CRCs start from zero without a final XOR, so key bit j adds
  // x^(j+32) mod G to the CRC-32C and x^(j+16) mod G to the CRC-16. Column b
  // of the result holds these for bit b of key word `word`, as
  // {CRC-16, CRC-32C bits 7:0}.
  function automatic logic [32*24-1:0] word_columns(input int word);
    logic [31:0]      term32;
    logic [15:0]      term16;
    logic [32*24-1:0] columns;
    term32 = 32'd1;
    term16 = 16'd1;
    for (int step = 0; step < 32 * word + 32; step++) begin
      term32 = {term32[30:0], 1'b0} ^ (term32[31] ? CRC32_POLY : 32'd0);
    end
    for (int step = 0; step < 32 * word + 16; step++) begin
      term16 = {term16[14:0], 1'b0} ^ (term16[15] ? CRC16_POLY : 16'd0);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      columns[24 * bit_index +: 24] = {term16, term32[7:0]};
      term32 = {term32[30:0], 1'b0} ^ (term32[31] ? CRC32_POLY : 32'd0);
      term16 = {term16[14:0], 1'b0} ^ (term16[15] ? CRC16_POLY : 16'd0);
    end
    return columns;
  endfunction

  localparam logic [32*24-1:0] COLUMNS [KEY_WORDS] = '{
    word_columns(0), word_columns(1), word_columns(2), word_columns(3),
    word_columns(4), word_columns(5), word_columns(6), word_columns(7),
    word_columns(8), word_columns(9), word_columns(10), word_columns(11)
  };

  // STAGE CONTROL
  logic partial_load;

  assign key_ready    = ~record_valid | record_ready;
  assign partial_load = key_valid & key_ready;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      record_valid <= 1'b0;
    end else if (key_ready) begin
      record_valid <= key_valid;
    end
  end

  // PARTIAL SUMS
  // The sums are split by byte lane, not by key word: lane k takes bits 8k to
  // 8k+7 of every key word. The key select is the same for each bit of a
  // word, so it can be laid out by bit, and a lane's sum then sits with its
  // own bits. Only the 24-bit sums run along the strip to the combine.
  localparam int LANES = 4;

  logic        partial_clk;
  logic [23:0] partial_sum [LANES];

  gbe_icg u_partial_icg (
    .clk     (clk),
    .enable  (partial_load),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] lane_sum;

    always_comb begin
      lane_sum = '0;
      for (int word = 0; word < KEY_WORDS; word++) begin
        for (int bit_index = 8 * lane; bit_index < 8 * lane + 8; bit_index++) begin
          lane_sum = lane_sum ^ (COLUMNS[word][24 * bit_index +: 24] & {24{key_data[32 * word + bit_index]}});
        end
      end
    end

    always_ff @(posedge partial_clk) begin
      partial_sum[lane] <= lane_sum;
    end
  end

  always_ff @(posedge partial_clk) begin
    record_key   <= key_data;
    record_len   <= key_len;
    record_value <= key_value;
    record_last  <= key_last;
  end

  // COMBINE
  logic [23:0] combined;

  always_comb begin
    combined = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      combined = combined ^ partial_sum[lane];
    end
  end

  assign record_crc32 = combined[7:0];
  assign record_crc16 = combined[23:8];

endmodule
