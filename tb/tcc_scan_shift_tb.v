// ---------------------------------------------------------------------------
// tcc_scan_shift_tb.v    pattern shift through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_scan_shift_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  localparam real HALF_NS = 20.0;    // shift clock, 40 ns
  localparam      CHAINS  = 9;
  localparam      EXTRA   = 256;     // compared bits beyond the longest chain

  integer length [0 : CHAINS - 1];
  integer invert [0 : CHAINS - 1];
  integer errors [0 : CHAINS - 1];
  integer first_error [0 : CHAINS - 1];
  integer compared [0 : CHAINS - 1];
  integer longest;
  integer shifts;
  integer cycle;
  integer chain;
  integer failed;
  reg [8*16:1] argument;
  integer      value;

  // 0011 for 32 cycles, then 32 cycles with one 1 that walks by one place in
  // each period and sits three places apart between chains
  function pattern;
    input integer chain;
    input integer cycle;
    begin
      if (cycle % 64 < 32)
        pattern = (cycle >> 1) & 1;
      else
        pattern = (cycle % 64 - 32) == ((cycle / 64 + 3 * chain) % 32);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  reg               clk;
  reg               axi_clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  wire              clu_ready;
  wire              cod_valid;
  wire              cod_last;
  wire [63:0]       cod_data;
  wire              axi_awready;
  wire              axi_wready;
  wire              axi_bvalid;
  wire [1:0]        axi_bresp;
  wire              axi_arready;
  wire              axi_rvalid;
  wire [31:0]       axi_rdata;
  wire [1:0]        axi_rresp;

  tcc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .clu_valid   (1'b0),
    .clu_frame   (1'b0),
    .clu_data    (80'd0),
    .clu_ready   (clu_ready),
    .cod_valid   (cod_valid),
    .cod_last    (cod_last),
    .cod_data    (cod_data),
    .cod_ready   (1'b0),
    .axi_clk     (axi_clk),
    .axi_rst_n   (1'b1),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  // Both clocks run at the shift period with aligned edges. Inputs change and
  // outputs are compared at the falling edge.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(argument, "length%0d=%%d", chain);
      value = 0;
      if ($value$plusargs(argument, value)) ;
      length[chain] = value;
      $sformat(argument, "invert%0d=%%d", chain);
      value = 0;
      if ($value$plusargs(argument, value)) ;
      invert[chain] = value;
      errors[chain]      = 0;
      compared[chain]    = 0;
      first_error[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + EXTRA;
    $display("scan_shift: %0d shift cycles of %0.1f ns", shifts, 2 * HALF_NS);

    clk     = 1'b0;
    axi_clk = 1'b0;
    scan_en = 1'b1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern(chain, 0);

    // After rising edge n the last flop of a chain of length L holds the bit
    // driven before edge n - L + 1, which is bit n - L of the pattern.
    for (cycle = 1; cycle <= shifts; cycle = cycle + 1) begin
      #(HALF_NS);
      clk     = 1'b1;
      axi_clk = 1'b1;
      #(HALF_NS);
      clk     = 1'b0;
      axi_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ (invert[chain] != 0))) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Verdict
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("SCAN chain %0d FAIL: no traced length", chain);
        failed = failed + 1;
      end else if (errors[chain] == 0 && compared[chain] == shifts - length[chain] + 1)
        $display("SCAN chain %0d length %0d PASS: %0d bits returned", chain, length[chain],
                 compared[chain]);
      else begin
        $display("SCAN chain %0d length %0d FAIL: %0d of %0d bits wrong, first after shift %0d",
                 chain, length[chain], errors[chain], compared[chain], first_error[chain]);
        failed = failed + 1;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
