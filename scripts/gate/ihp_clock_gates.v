// IHP SG13G2 clock-gate models

// Yosys leaves these cells out of its Liberty models, because their latch is a statetable.
// The enable is latched while CLK is low, so GCLK never glitches.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
