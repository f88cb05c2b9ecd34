// Single-port 64x256 SRAM behind the kit's fakeram7_64x256.
module gbe_ram_64x256 (
  input  logic         clk,
  input  logic         ce,      // access enable
  input  logic         we,      // write when ce is high
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata    // valid the cycle after a read
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
