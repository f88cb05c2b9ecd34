// Directory and arena writes of a slice insertion.
module gbe_slice_insert (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // DECISION
  input  logic         start,
  input  logic [5:0]   bucket,
  input  logic [255:0] dir,
  input  logic [383:0] key,              // last-group register, holding the new key
  input  logic [8:0]   pointer,
  input  logic [1:0]   units,

  // DIRECTORY WRITE
  output logic         dir_write,
  output logic [5:0]   dir_addr,
  output logic [255:0] dir_wdata,

  // ARENA WRITES
  output logic [1:0]   arena_write,
  output logic [7:0]   arena_addr0,
  output logic [7:0]   arena_addr1,
  output logic [127:0] arena_wdata0,
  output logic [127:0] arena_wdata1,

  // TRACKING
  output logic         first_valid,
  output logic [5:0]   first_bucket,
  output logic         second_valid,
  output logic [5:0]   second_bucket,
  output logic         three_units,

  output logic         insert_done,
  output logic [5:0]   insert_done_bucket
);

  // FIRST CYCLE: DIRECTORY AND FIRST TWO UNITS
  // The key is taken from the last-group register, which the insertion
  // loads at its decision and which holds it until the next decision.
  logic [255:0] x_dir;
  logic [8:0]   x_pointer;
  logic [1:0]   x_units;
  logic [8:0]   x_next;
  logic         x_clk;

  gbe_icg u_icg_first (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    first_bucket <= bucket;
    x_dir        <= dir;
    x_pointer    <= pointer;
    x_units      <= units;
  end

  assign x_next = x_pointer + 9'd1;

  // SECOND CYCLE: THIRD UNIT
  logic [127:0] y_unit;
  logic [7:0]   y_addr;
  logic         y_bank;
  logic         y_write;
  logic [8:0]   y_pointer;
  logic         y_clk;

  assign y_pointer = x_pointer + 9'd2;

  gbe_icg u_icg_second (
    .clk     (clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (y_clk)
  );

  always_ff @(posedge y_clk) begin
    second_bucket <= first_bucket;
    y_unit        <= key[383:256];
    y_addr        <= y_pointer[8:1];
    y_bank        <= y_pointer[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      y_write      <= 1'b0;
      insert_done  <= 1'b0;
    end else begin
      first_valid  <= start;
      second_valid <= first_valid;
      y_write      <= first_valid && (x_units == 2'd3);
      insert_done  <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid)
      insert_done_bucket <= second_bucket;
  end

  assign three_units = first_valid && (x_units == 2'd3);

  // DIRECTORY PORT
  assign dir_write = first_valid;
  assign dir_addr  = first_bucket;
  assign dir_wdata = x_dir;

  // ARENA PORTS
  // Unit u lives in SRAM u[0] at address u[8:1], so the first two units of
  // a key always fall on different SRAMs.
  logic [1:0] first_write;

  always_comb begin
    first_write = 2'b00;
    first_write[x_pointer[0]] = 1'b1;
    if (x_units != 2'd1)
      first_write[x_next[0]] = 1'b1;
  end

  always_comb begin
    arena_write  = 2'b00;
    arena_addr0  = 8'd0;
    arena_addr1  = 8'd0;
    arena_wdata0 = 128'd0;
    arena_wdata1 = 128'd0;
    if (first_valid) begin
      arena_write = first_write;
      if (x_pointer[0]) begin
        arena_addr1  = x_pointer[8:1];
        arena_wdata1 = key[127:0];
        arena_addr0  = x_next[8:1];
        arena_wdata0 = key[255:128];
      end else begin
        arena_addr0  = x_pointer[8:1];
        arena_wdata0 = key[127:0];
        arena_addr1  = x_next[8:1];
        arena_wdata1 = key[255:128];
      end
    end else if (y_write) begin
      arena_write[y_bank] = 1'b1;
      arena_addr0         = y_addr;
      arena_addr1         = y_addr;
      arena_wdata0        = y_unit;
      arena_wdata1        = y_unit;
    end
  end

endmodule
