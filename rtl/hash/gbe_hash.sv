// Hash partition: key select, length mask, value extract and the two CRCs.
module gbe_hash (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,       // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [511:0] in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,

  input  logic [47:0]  cfg_key_map,
  input  logic         cfg_len_mode,
  input  logic [5:0]   cfg_len_fixed,
  input  logic [5:0]   cfg_len_index,
  input  logic [2:0]   cfg_value_lane,
  input  logic         cfg_load,

  output logic         hash_valid,
  input  logic         hash_ready,
  output logic [383:0] hash_key,
  output logic [5:0]   hash_len,
  output logic [63:0]  hash_value,
  output logic [1:0]   hash_slice,
  output logic [5:0]   hash_bucket,
  output logic [15:0]  hash_fp,
  output logic         hash_last
);

  assign scan_out = '0;

  // INGRESS
  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic         beat_last;

  gbe_hash_skid u_skid (
    .clk        (clk),
    .rst_sync   (rst_sync),
    .scan_en    (scan_en),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tlast   (in_tlast),
    .cfg_load   (cfg_load),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  // KEY SELECT
  logic         key_valid;
  logic         key_ready;
  logic [383:0] key_data;
  logic [5:0]   key_len;
  logic [63:0]  key_value;
  logic         key_last;

  gbe_hash_select u_select (
    .clk            (clk),
    .rst_sync       (rst_sync),
    .scan_en        (scan_en),
    .cfg_key_map    (cfg_key_map),
    .cfg_len_mode   (cfg_len_mode),
    .cfg_len_fixed  (cfg_len_fixed),
    .cfg_len_index  (cfg_len_index),
    .cfg_value_lane (cfg_value_lane),
    .cfg_load       (cfg_load),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .key_len        (key_len),
    .key_value      (key_value),
    .key_last       (key_last)
  );

  // CRC
  logic         record_valid;
  logic         record_ready;
  logic [383:0] record_key;
  logic [5:0]   record_len;
  logic [63:0]  record_value;
  logic         record_last;
  logic [7:0]   record_crc32;
  logic [15:0]  record_crc16;

  gbe_hash_crc u_crc (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .key_len      (key_len),
    .key_value    (key_value),
    .key_last     (key_last),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_key   (record_key),
    .record_len   (record_len),
    .record_value (record_value),
    .record_last  (record_last),
    .record_crc32 (record_crc32),
    .record_crc16 (record_crc16)
  );

  // OUTPUT
  gbe_hash_output u_output (
    .clk          (clk),
    .rst_sync     (rst_sync),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  ({record_last, record_crc16, record_crc32, record_value, record_len, record_key}),
    .hash_valid   (hash_valid),
    .hash_ready   (hash_ready),
    .hash_data    ({hash_last, hash_fp, hash_bucket, hash_slice, hash_value, hash_len, hash_key})
  );

endmodule
