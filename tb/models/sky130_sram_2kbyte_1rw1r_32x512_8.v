// ---------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.v    512 x 32 SRAM behavioural model
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// Both ports latch their inputs on the rising edge. Port 0 writes at the
// falling edge, and read data appears 3 ns after the falling edge. An output
// turns unknown 1 ns after every rising edge, and a port 1 read latched on the
// edge that latches a port 0 write to the same address returns unknown data.
// In two-state simulation an unknown output is given random data instead.

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout               vccd1,
  inout               vssd1,
`endif
  input               clk0,
  input               csb0,
  input               web0,
  input      [ 3 : 0] wmask0,
  input      [ 8 : 0] addr0,
  input      [31 : 0] din0,
  output reg [31 : 0] dout0,
  input               clk1,
  input               csb1,
  input      [ 8 : 0] addr1,
  output reg [31 : 0] dout1
);

  reg [31 : 0] memory [0 : 511];

  reg          select0_latched;
  reg          write0_latched;
  reg [ 3 : 0] mask0_latched;
  reg [ 8 : 0] address0_latched;
  reg [31 : 0] data0_latched;
  reg          select1_latched;
  reg [ 8 : 0] address1_latched;
  reg          collision;

  function [31 : 0] unknown;
    input dummy;
    begin
`ifdef VERILATOR
      unknown = 32'($urandom);
`else
      unknown = {32{1'bx}};
`endif
    end
  endfunction

  // Port 0
  always @(posedge clk0) begin
    select0_latched  <= ~csb0;
    write0_latched   <= ~web0;
    mask0_latched    <= wmask0;
    address0_latched <= addr0;
    data0_latched    <= din0;
    #1 dout0 = unknown(1'b0);
  end

  always @(negedge clk0) begin : port0_access
    integer part;
    if (select0_latched && write0_latched)
      for (part = 0; part < 4; part = part + 1)
        if (mask0_latched[part])
          memory[address0_latched][part * 8 +: 8] <= data0_latched[part * 8 +: 8];
    if (select0_latched && !write0_latched)
      dout0 <= #3 memory[address0_latched];
  end

  // Port 1
  always @(posedge clk1) begin
    select1_latched  <= ~csb1;
    address1_latched <= addr1;
    collision        <= !csb0 && !web0 && !csb1 && (addr0 == addr1);
    #1 dout1 = unknown(1'b0);
  end

  always @(negedge clk1) begin
    if (select1_latched)
      dout1 <= #3 (collision ? unknown(1'b0) : memory[address1_latched]);
  end

endmodule
