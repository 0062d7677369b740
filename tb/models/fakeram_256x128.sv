// Behavioural model of the kit's 256x128 single-port RAM.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int WORDS = 256;

  // Contents power up unknown: no initial value.
  logic [127:0] mem [WORDS];

  // A write replaces the word and leaves rd_out as it was; a read updates
  // rd_out after the edge; rd_out holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
