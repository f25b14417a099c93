// ---------------------------------------------------------------------------
// tcc_booth_rows.v    radix-4 Booth partial product rows
// ---------------------------------------------------------------------------

// Rows sum, modulo 2^PRODUCT_WIDTH, to CONSTANT plus or minus (NEGATE) the
// signed product of multiplicand and multiplier. The two's complement carry
// of row i is placed in the free low bits of row i + 1; the last one joins
// the constant in the extra row.

module tcc_booth_rows #(
  parameter MULTIPLICAND_WIDTH = 16,
  parameter MULTIPLIER_WIDTH   = 9,
  parameter PRODUCT_WIDTH      = 24,
  parameter NEGATE             = 0,
  parameter CONSTANT           = 0,
  parameter DIGITS             = (MULTIPLIER_WIDTH + 1) / 2,
  parameter ROWS               = DIGITS + 1
) (
  input  [MULTIPLICAND_WIDTH - 1 : 0]   multiplicand,
  input  [MULTIPLIER_WIDTH - 1 : 0]     multiplier,
  output [ROWS * PRODUCT_WIDTH - 1 : 0] rows
);

  // Operand extension
  wire signed [PRODUCT_WIDTH - 1 : 0] single = $signed(multiplicand);
  wire        [PRODUCT_WIDTH - 1 : 0] double = {single[PRODUCT_WIDTH - 2 : 0], 1'b0};
  wire signed [2 * DIGITS - 1 : 0]    multiplier_wide = $signed(multiplier);
  wire        [2 * DIGITS : 0]        window = {multiplier_wide, 1'b0};
  wire        [DIGITS - 1 : 0]        negative;

  // Digit rows
  genvar digit;

  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
      wire [2 : 0] bits = window[2 * digit +: 3];
      wire         one  = bits[1] ^ bits[0];
      wire         two  = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      wire [PRODUCT_WIDTH - 1 : 0] magnitude = one ? single : (two ? double : {PRODUCT_WIDTH{1'b0}});
      wire [PRODUCT_WIDTH - 1 : 0] signed_row = negative[digit] ? ~magnitude : magnitude;
      wire [PRODUCT_WIDTH - 1 : 0] shifted = signed_row << (2 * digit);

      assign negative[digit] = bits[2] ^ (NEGATE != 0);

      if (digit == 0) begin : first
        assign rows[0 +: PRODUCT_WIDTH] = shifted;
      end else begin : other
        wire [PRODUCT_WIDTH - 1 : 0] carry_in = {{(PRODUCT_WIDTH - 1){1'b0}}, negative[digit - 1]} << (2 * digit - 2);
        assign rows[digit * PRODUCT_WIDTH +: PRODUCT_WIDTH] = shifted | carry_in;
      end
    end
  endgenerate

  // Constant row
  wire [PRODUCT_WIDTH - 1 : 0] last_carry = {{(PRODUCT_WIDTH - 1){1'b0}}, negative[DIGITS - 1]} << (2 * DIGITS - 2);
  wire [PRODUCT_WIDTH - 1 : 0] fixed      = CONSTANT;

  assign rows[DIGITS * PRODUCT_WIDTH +: PRODUCT_WIDTH] = fixed + last_carry;

endmodule
