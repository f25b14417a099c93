// ---------------------------------------------------------------------------
// tcc_track_store.v    track state memory, three 512x32 macros
// ---------------------------------------------------------------------------

// Word k of every track state is held in macro k at the track's address.
// Reads use port 1 and writes use port 0, so the two never compete.

module tcc_track_store (
  input           clk,

  // Read, port 1
  input           read_enable,
  input  [ 8 : 0] read_address,
  output [95 : 0] read_data,

  // Write, port 0
  input           write_enable,
  input  [ 8 : 0] write_address,
  input  [95 : 0] write_data
);

  genvar word;

  generate
    for (word = 0; word < 3; word = word + 1) begin : bank
      wire [31 : 0] unused_read_data;

      tcc_sram_512x32 u_sram (
        .clk         (clk),
        .select0     (write_enable),
        .write0      (1'b1),
        .mask0       (4'hf),
        .address0    (write_address),
        .write_data0 (write_data[32 * word +: 32]),
        .read_data0  (unused_read_data),
        .select1     (read_enable),
        .address1    (read_address),
        .read_data1  (read_data[32 * word +: 32])
      );
    end
  endgenerate

endmodule
