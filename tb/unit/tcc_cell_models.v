// ---------------------------------------------------------------------------
// tcc_cell_models.v    functional models of kit cells for unit benches
// ---------------------------------------------------------------------------

// Clock gate: the enable latch is open while the clock is low
module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
