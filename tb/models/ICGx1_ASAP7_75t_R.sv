// Behavioural model of the kit's integrated clock gate, for bench builds outside sign-off.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_q;

  always_latch begin
    if (!CLK) enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
