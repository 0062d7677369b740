// Clock gate wrapper around the kit's integrated clock gate.
module tme_icg (
  input  logic clk,
  input  logic enable,        // functional enable, sampled while clk is low
  input  logic test_enable,   // scan_en, forces the clock on
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
