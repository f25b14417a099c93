// ---------------------------------------------------------------------------
// tcc_sram_512x32.v    512 x 32 SRAM macro wrapper
// ---------------------------------------------------------------------------

// Both ports latch their inputs on the rising edge of clk. Read data is driven
// after the falling edge and turns unknown shortly after the next rising edge,
// so the user registers it at the end of the cycle after the address.

module tcc_sram_512x32 (
  input           clk,

  // Port 0, read and write
  input           select0,
  input           write0,
  input  [ 3 : 0] mask0,
  input  [ 8 : 0] address0,
  input  [31 : 0] write_data0,
  output [31 : 0] read_data0,

  // Port 1, read only
  input           select1,
  input  [ 8 : 0] address1,
  output [31 : 0] read_data1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (~select1),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
