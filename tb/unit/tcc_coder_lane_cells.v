// ---------------------------------------------------------------------------
// tcc_coder_lane_cells.v    clock gate cell model for unit simulation
// ---------------------------------------------------------------------------

// The kit model is built from primitives that Verilator does not read, so
// the unit testbench uses this behavioural latch and AND gate instead.

module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
