// Output register and skid of the hash partition.
module gbe_hash_output (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [478:0] record_data,

  output logic         hash_valid,
  input  logic         hash_ready,
  output logic [478:0] hash_data
);

  // HANDSHAKE
  // record_ready comes from the skid flop alone, so hash_ready reaches only
  // the two clock gates below and never the stages behind them.
  logic         skid_valid;
  logic [3:0]   skid_select;    // copies of skid_valid for the output data select
  logic [478:0] skid_data;
  logic         push;
  logic         take;
  logic         output_load;
  logic         skid_load;

  assign record_ready = ~skid_valid;
  assign push         = record_valid & ~skid_valid;
  assign take         = hash_valid & hash_ready;
  assign output_load  = (~hash_valid | take) & (push | skid_valid);
  assign skid_load    = push & hash_valid & ~take;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      hash_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= '0;
    end else begin
      hash_valid  <= output_load | (hash_valid & ~take);
      skid_valid  <= skid_load | (skid_valid & ~output_load);
      skid_select <= {4{skid_load | (skid_valid & ~output_load)}};
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  gbe_icg u_output_icg (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // The data select takes its own copies of skid_valid, so the clock gate
  // enables above stay off the select's buffer tree.
  always_ff @(posedge output_clk) begin
    for (int bit_index = 0; bit_index < 479; bit_index++) begin
      hash_data[bit_index] <= skid_select[bit_index % 4] ? skid_data[bit_index] : record_data[bit_index];
    end
  end

  // SKID REGISTER
  logic skid_clk;

  gbe_icg u_skid_icg (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= record_data;
  end

endmodule
