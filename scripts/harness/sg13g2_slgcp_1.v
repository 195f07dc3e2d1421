module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // latch open while the clock is low
  always @(CLK or GATE or SCE)
    if (CLK === 1'b0)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
