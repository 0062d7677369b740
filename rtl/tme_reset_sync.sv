// Two-flop reset synchroniser: samples the raw active-low reset as data.
module tme_reset_sync (
  input  logic clk,
  input  logic rst_n_async,   // raw reset pin, active low
  output logic rst            // synchronous reset, active high
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the pin take effect two cycles later, since the kit's scan
  // flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q;

endmodule
