// One-cycle SUM and COUNT loop of the slice with its write-back.
module gbe_slice_accumulate (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,

  // DECISION
  input  logic         grouped,
  input  logic         insert,
  input  logic         forward,
  input  logic [8:0]   group,
  input  logic [63:0]  value,

  // SRAM READ DATA
  input  logic [103:0] rdata0,
  input  logic [103:0] rdata1,

  // STATE FOR THE DECISION
  output logic         next_valid,
  output logic [8:0]   next_group,
  output logic         evict,

  // WRITE-BACK
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  // DRAIN VIEW
  output logic         held_valid,
  output logic [8:0]   held_group,
  output logic [104:0] held_word,
  output logic         idle
);

  // ADD STAGE
  logic        x_valid;
  logic        x_insert;
  logic        x_forward;
  logic [8:0]  x_group;
  logic [63:0] x_value;
  logic        x_clk;

  gbe_icg u_icg_add (
    .clk     (clk),
    .enable  (grouped),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_insert  <= insert;
    x_forward <= forward;
    x_group   <= group;
    x_value   <= value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      x_valid <= 1'b0;
    else
      x_valid <= grouped;
  end

  // ACCUMULATOR REGISTER
  logic        acc_valid;
  logic [8:0]  acc_group;
  logic [63:0] acc_sum;
  logic [39:0] acc_count;
  logic        acc_clk;

  // LOOP
  // The sum register feeds the adder directly when the group repeats, so
  // the SRAM is read only on a change of group. The saturating SUM adds its
  // saturated value as one more input of this select.
  logic [103:0] read_word;
  logic [63:0]  operand_sum;
  logic [39:0]  operand_count;
  logic [63:0]  new_sum;
  logic [39:0]  new_count;

  assign read_word = (x_group[3] ^ x_group[0]) ? rdata1[103:0] : rdata0[103:0];

  always_comb begin
    if (x_forward) begin
      operand_sum   = acc_sum;
      operand_count = acc_count;
    end else if (x_insert) begin
      operand_sum   = 64'd0;
      operand_count = 40'd0;
    end else begin
      operand_sum   = read_word[63:0];
      operand_count = read_word[103:64];
    end
  end

  assign new_sum   = operand_sum + x_value;
  assign new_count = operand_count + 40'd1;

  gbe_icg u_icg_acc (
    .clk     (clk),
    .enable  (x_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_group <= x_group;
    acc_sum   <= new_sum;
    acc_count <= new_count;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      acc_valid <= 1'b0;
    else if (x_valid)
      acc_valid <= 1'b1;
  end

  // STATE FOR THE DECISION
  assign next_valid  = x_valid || acc_valid;
  assign next_group  = x_valid ? x_group : acc_group;
  assign evict       = x_valid && !x_forward && acc_valid;

  // WRITE-BACK
  assign write_bank = acc_group[3] ^ acc_group[0];
  assign write_addr = {acc_group[8:3], acc_group[2:1]};
  assign write_data = {23'd0, 1'b0, acc_count, acc_sum};

  // DRAIN VIEW
  assign held_valid = acc_valid;
  assign held_group = acc_group;
  assign held_word  = write_data[104:0];
  assign idle       = !x_valid;

endmodule
