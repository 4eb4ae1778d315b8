// Clock gate models

// Reading the cells' Liberty leaves these two out, since their latch is
// given as a state table.
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  // Hold the enable while the clock is high
  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Hold the enable while the clock is high
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
