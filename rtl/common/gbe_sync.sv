// Two-flop synchronizer for a single-bit level.
module gbe_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,     // synchronous, high active; held by the caller
  input  logic d,
  output logic q
);

  logic stage1;         // first stage, feeds only stage two

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
    end else begin
      stage1 <= d;
      q      <= stage1;
    end
  end

endmodule
