// ---------------------------------------------------------------------------
// tcc_clock_gate.v    integrated clock gate with reset enable
// ---------------------------------------------------------------------------

module tcc_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  input  reset,
  output gated_clk
);

  // The domain's reset opens the gate, so that a synchronous reset reaches
  // every register behind it while its functional enable is low.
  wire gate_enable = enable | reset;

  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
