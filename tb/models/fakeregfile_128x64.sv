// Behavioural model of the kit's 128x64 register file, one read and one write port.
module fakeregfile_128x64 (
  // READ PORT
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  // WRITE PORT
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 128;

  // Contents power up unknown: no initial value.
  logic [63:0] mem [WORDS];

  // Masked write; bits with a clear mask keep their value
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in the cycle of a write to the same address returns the old word;
  // rdata_out holds while ren_in is low.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
