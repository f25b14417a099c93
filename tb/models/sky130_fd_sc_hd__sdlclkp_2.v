// ---------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_2.v    clock gate cell model for bench builds
// ---------------------------------------------------------------------------

// The enable latch is open while CLK is low. Sign-off supplies its own model
// of this kit cell, so only the bench's own build reads this file.

module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
