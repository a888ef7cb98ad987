// ============================================================================
// sg13g2_slgcp_1.v : behavioural clock gate cell for the simulator
// ============================================================================
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // Enable latch, open while the clock is low
  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
