// ---------------------------------------------------------------------------
// tcc_no_gates.v    registers on both clocks without a clock gate
// ---------------------------------------------------------------------------

module tcc (clk, axi_clk, data_in, data_out, axi_out);
  input clk;
  input axi_clk;
  input data_in;
  output data_out;
  output axi_out;

  wire clk_leaf;
  wire [2:0] stage;

  sky130_fd_sc_hd__clkbuf_4 clk_buffer (.A(clk), .X(clk_leaf));

  sky130_fd_sc_hd__dfxtp_1 \u_track_loop/stage_0 (.CLK(clk_leaf), .D(data_in), .Q(stage[0]));
  sky130_fd_sc_hd__dfxtp_1 \u_track_loop/stage_1 (.CLK(clk_leaf), .D(stage[0]), .Q(stage[1]));
  sky130_fd_sc_hd__dfxtp_1 \u_framer/stage_2 (.CLK(clk), .D(stage[1]), .Q(stage[2]));
  sky130_fd_sc_hd__dfxtp_1 \u_framer/stage_3 (.CLK(clk), .D(stage[2]), .Q(data_out));
  sky130_fd_sc_hd__dfxtp_1 \u_axi_slave/stage_4 (.CLK(axi_clk), .D(stage[2]), .Q(axi_out));
endmodule
