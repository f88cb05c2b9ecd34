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

  output logic [2:0]   free_entries,

  // RESULT PORT
  output logic         result_valid,
  input  logic         result_ready,
  output logic [383:0] result_key,
  output logic [5:0]   result_len,
  output logic [1:0]   result_kind,
  output logic [127:0] result_payload
);

  // Every row between the compare stage and the decision that may spill
  // holds an entry in advance (three rows), one entry is on the port and one
  // goes to the row entering the compare stage. Five entries therefore keep
  // one spill a cycle moving while result_ready stays high, and rows that
  // cannot spill never wait for an entry.
  localparam int DEPTH = 4;             // behind the port register

  // FIFO
  logic [383:0] key     [DEPTH];
  logic [5:0]   len     [DEPTH];
  logic [1:0]   kind    [DEPTH];
  logic [104:0] payload [DEPTH];
  logic [2:0]   head;                 // bit 2 is the wrap bit
  logic [2:0]   tail;
  logic [2:0]   count;
  logic         empty;
  logic         take;
  logic         load_port;
  logic         bypass;
  logic         push;
  logic         pull;

  assign count     = tail - head;
  assign empty     = (count == 3'd0);
  assign take      = result_valid && result_ready;
  assign load_port = take || !result_valid;
  assign bypass    = write && empty && load_port;
  assign push      = write && !bypass;
  assign pull      = load_port && !empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [383:0] entry_key;
    logic [5:0]   entry_len;
    logic [1:0]   entry_kind;
    logic [104:0] entry_payload;

    gbe_icg u_icg (
      .clk     (clk),
      .enable  (push && (tail[1:0] == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key     <= write_key;
      entry_len     <= write_len;
      entry_kind    <= write_kind;
      entry_payload <= write_payload;
    end

    assign key[i]     = entry_key;
    assign len[i]     = entry_len;
    assign kind[i]    = entry_kind;
    assign payload[i] = entry_payload;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      if (push)
        tail <= tail + 3'd1;
      if (pull)
        head <= head + 3'd1;
    end
  end

  // PORT REGISTER
  // result_ready only enables this register and moves the FIFO pointers.
  logic         port_clk;
  logic [104:0] port_payload;

  gbe_icg u_icg_port (
    .clk     (clk),
    .enable  (load_port && (write || !empty)),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    result_key   <= empty ? write_key     : key[head[1:0]];
    result_len   <= empty ? write_len     : len[head[1:0]];
    result_kind  <= empty ? write_kind    : kind[head[1:0]];
    port_payload <= empty ? write_payload : payload[head[1:0]];
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else if (load_port)
      result_valid <= write || !empty;
  end

  assign free_entries   = 3'(DEPTH + 1) - count - 3'(result_valid);
  assign result_payload = {23'd0, port_payload};

endmodule
