// ---------------------------------------------------------------------------
// tcc_saturate.v    signed saturation to 16 bits
// ---------------------------------------------------------------------------

module tcc_saturate #(
  parameter WIDTH = 20
) (
  input  [WIDTH - 1 : 0] value,
  output [15 : 0]        result
);

  wire in_range = (value[WIDTH - 1 : 15] == {(WIDTH - 15){1'b0}})
                | (value[WIDTH - 1 : 15] == {(WIDTH - 15){1'b1}});

  assign result = in_range ? value[15 : 0] : {value[WIDTH - 1], {15{~value[WIDTH - 1]}}};

endmodule
