// sky130 clock-gate models

// Yosys leaves these cells out of its Liberty models, because their latch is a statetable.
// The enable is latched while CLK is low, so GCLK never glitches.
module sky130_fd_sc_hd__sdlclkp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
