// ---------------------------------------------------------------------------
// tcc_error_table.v    quantizer error table, one 256x32 macro
// ---------------------------------------------------------------------------

// Port 0 serves the datapath lookup and the register port. A lookup has
// priority; the register port accesses the table only while the block is
// paused, when no lookup is in flight.

module tcc_error_table (
  input           clk,

  // Datapath lookup
  input           lookup_enable,
  input  [ 7 : 0] lookup_index,

  // Register port access
  input           host_enable,
  input           host_write,
  input  [ 3 : 0] host_mask,
  input  [ 7 : 0] host_index,
  input  [31 : 0] host_write_data,

  // Shared read data, valid after the falling edge of the following cycle
  output [31 : 0] read_data
);

  wire            select   = lookup_enable | host_enable;
  wire            write    = ~lookup_enable & host_write;
  wire [ 7 : 0]   index    = lookup_enable ? lookup_index : host_index;
  wire [31 : 0]   unused_read_data;

  tcc_sram_256x32 u_sram (
    .clk         (clk),
    .select0     (select),
    .write0      (write),
    .mask0       (host_mask),
    .address0    (index),
    .write_data0 (host_write_data),
    .read_data0  (read_data),
    .select1     (1'b0),
    .address1    (8'h00),
    .read_data1  (unused_read_data)
  );

endmodule
