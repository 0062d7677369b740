// Single-port 256x128 SRAM wrapper around the kit macro.
module tme_sram_sp256x128 (
  // CLOCK
  input  logic         clk,
  // ACCESS
  input  logic         ce,      // access enable
  input  logic         we,      // write when ce is set
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata    // read data, holds between reads
);

  fakeram_256x128 u_mem (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
