// ---------------------------------------------------------------------------
// tcc_carry_save_tree.v    carry-save reduction of partial product rows
// ---------------------------------------------------------------------------

// Full-adder levels reduce ROWS rows to at most OUT_ROWS rows with the same
// sum modulo 2^WIDTH. Missing output rows are zero.

module tcc_carry_save_tree #(
  parameter WIDTH    = 16,
  parameter ROWS     = 6,
  parameter OUT_ROWS = 2
) (
  input  [ROWS * WIDTH - 1 : 0]     rows_in,
  output [OUT_ROWS * WIDTH - 1 : 0] rows_out
);

  localparam GROUPS    = ROWS / 3;
  localparam REMAINDER = ROWS - 3 * GROUPS;
  localparam NEXT_ROWS = 2 * GROUPS + REMAINDER;

  genvar group;

  generate
    if (ROWS == OUT_ROWS) begin : done
      assign rows_out = rows_in;
    end else if (ROWS < OUT_ROWS) begin : padded
      assign rows_out = {{((OUT_ROWS - ROWS) * WIDTH){1'b0}}, rows_in};
    end else begin : level
      wire [NEXT_ROWS * WIDTH - 1 : 0] next_rows;

      // Full adders
      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH - 1 : 0] a = rows_in[(3 * group) * WIDTH +: WIDTH];
        wire [WIDTH - 1 : 0] b = rows_in[(3 * group + 1) * WIDTH +: WIDTH];
        wire [WIDTH - 1 : 0] c = rows_in[(3 * group + 2) * WIDTH +: WIDTH];
        wire [WIDTH - 1 : 0] majority = (a & b) | (a & c) | (b & c);

        assign next_rows[(2 * group) * WIDTH +: WIDTH]     = a ^ b ^ c;
        assign next_rows[(2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH - 2 : 0], 1'b0};
      end

      // Rows passed to the next level
      if (REMAINDER != 0) begin : pass
        assign next_rows[2 * GROUPS * WIDTH +: REMAINDER * WIDTH] = rows_in[3 * GROUPS * WIDTH +: REMAINDER * WIDTH];
      end

      tcc_carry_save_tree #(
        .WIDTH    (WIDTH),
        .ROWS     (NEXT_ROWS),
        .OUT_ROWS (OUT_ROWS)
      ) u_next (
        .rows_in  (next_rows),
        .rows_out (rows_out)
      );
    end
  endgenerate

endmodule
