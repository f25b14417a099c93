// ---------------------------------------------------------------------------
// tcc_reset_pipe.v    reset port register and distribution tree
// ---------------------------------------------------------------------------

// Each copy asserts and releases STAGES + 1 clock cycles after the port does,
// and port_reset one cycle after it.

module tcc_reset_pipe #(
  parameter COPIES = 4,
  parameter STAGES = 2
) (
  input                   clk,
  input                   reset_n_in,
  output reg              port_reset,
  output [COPIES - 1 : 0] reset
);

  // Port register

  always @(posedge clk) begin
    port_reset <= ~reset_n_in;
  end

  // Distribution tree
  genvar copy;
  genvar stage;

  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : branch
      reg [STAGES - 1 : 0] chain;

      always @(posedge clk) begin
        chain[0] <= port_reset;
      end

      for (stage = 1; stage < STAGES; stage = stage + 1) begin : pipe
        always @(posedge clk) begin
          chain[stage] <= chain[stage - 1];
        end
      end

      assign reset[copy] = chain[STAGES - 1];
    end
  endgenerate

endmodule
