// 1R1W 128x64 register-file wrapper around the kit macro, one clock, full write mask.
module tme_sram_rf128x64 (
  // CLOCK
  input  logic        clk,
  // READ PORT
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,   // holds while rd_en is low
  // WRITE PORT
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  localparam logic [63:0] FULL_MASK = '1;

  fakeregfile_128x64 u_mem (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (rd_en),
    .raddr_in (rd_addr),
    .rdata_out(rd_data),
    .wen_in   (wr_en),
    .waddr_in (wr_addr),
    .wdata_in (wr_data),
    .wmask_in (FULL_MASK)
  );

endmodule
