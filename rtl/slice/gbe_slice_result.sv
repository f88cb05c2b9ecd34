// Result buffer of the slice for spilled rows and drained groups.
module gbe_slice_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITE
  input  logic         write,
  input  logic [383:0] write_key,
  input  logic [5:0]   write_len,
  input  logic [1:0]   write_kind,
  input  logic [104:0] write_payload,

  output logic [2:0]   occupancy,

  // RESULT PORT
  output logic         result_valid,
  input  logic         result_ready,
  output logic [383:0] result_key,
  output logic [5:0]   result_len,
  output logic [1:0]   result_kind,
  output logic [127:0] result_payload
);

  // Entry 0 drives the port. Every row between the compare stage and the
  // decision that may spill holds an entry in advance (three rows), one
  // entry is on the port and one goes to the row entering the compare
  // stage. Five entries therefore keep one spill a cycle moving while
  // result_ready stays high, and never fewer for rows that cannot spill.
  localparam int DEPTH = 5;

  logic [383:0] key     [DEPTH];
  logic [5:0]   len     [DEPTH];
  logic [1:0]   kind    [DEPTH];
  logic [104:0] payload [DEPTH];
  logic [2:0]   count;
  logic         take;
  logic [2:0]   slot;

  assign take = result_valid && result_ready;
  assign slot = count - 3'(take);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         shift;
    logic         load;
    logic         entry_clk;
    logic [383:0] entry_key;
    logic [5:0]   entry_len;
    logic [1:0]   entry_kind;
    logic [104:0] entry_payload;

    assign load = write && (slot == 3'(i));

    if (i < DEPTH - 1) begin : g_shift
      assign shift = take && (3'(i + 1) < count);
    end else begin : g_last
      assign shift = 1'b0;
    end

    gbe_icg u_icg (
      .clk     (clk),
      .enable  (shift || load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift_data
      always_ff @(posedge entry_clk) begin
        entry_key     <= shift ? key[i+1]     : write_key;
        entry_len     <= shift ? len[i+1]     : write_len;
        entry_kind    <= shift ? kind[i+1]    : write_kind;
        entry_payload <= shift ? payload[i+1] : write_payload;
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clk) begin
        entry_key     <= write_key;
        entry_len     <= write_len;
        entry_kind    <= write_kind;
        entry_payload <= write_payload;
      end
    end

    assign key[i]     = entry_key;
    assign len[i]     = entry_len;
    assign kind[i]    = entry_kind;
    assign payload[i] = entry_payload;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count        <= 3'd0;
      result_valid <= 1'b0;
    end else begin
      count        <= slot + 3'(write);
      result_valid <= (slot + 3'(write)) != 3'd0;
    end
  end

  assign occupancy      = count;
  assign result_key     = key[0];
  assign result_len     = len[0];
  assign result_kind    = kind[0];
  assign result_payload = {23'd0, payload[0]};

endmodule
