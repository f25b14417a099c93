// ---------------------------------------------------------------------------
// tcc_fourstate_tb.v    known control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_fourstate_tb;

  // -------------------------------------------------------------------------
  // Settings
  // -------------------------------------------------------------------------
  localparam real CLK_HALF_NS     = 6.0;
  localparam      CORE_RESET      = 8;     // clk cycles
  localparam      AXI_RESET       = 4;     // axi_clk cycles
  localparam      REPORT_LIMIT    = 20;

  integer cycles;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------
  reg         clk;
  reg         axi_clk;
  reg         rst_n;
  reg         axi_rst_n;

  reg         clu_valid;
  reg         clu_frame;
  reg  [79:0] clu_data;
  wire        clu_ready;
  wire        cod_valid;
  wire        cod_last;
  wire [63:0] cod_data;
  reg         cod_ready;

  reg         axi_awvalid;
  wire        axi_awready;
  reg  [15:0] axi_awaddr;
  reg         axi_wvalid;
  wire        axi_wready;
  reg  [31:0] axi_wdata;
  reg  [3:0]  axi_wstrb;
  wire        axi_bvalid;
  reg         axi_bready;
  wire [1:0]  axi_bresp;
  reg         axi_arvalid;
  wire        axi_arready;
  reg  [15:0] axi_araddr;
  wire        axi_rvalid;
  reg         axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;

  reg         scan_en;
  reg  [8:0]  scan_in;
  wire [8:0]  scan_out;

  tcc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clu_valid   (clu_valid),
    .clu_frame   (clu_frame),
    .clu_data    (clu_data),
    .clu_ready   (clu_ready),
    .cod_valid   (cod_valid),
    .cod_last    (cod_last),
    .cod_data    (cod_data),
    .cod_ready   (cod_ready),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Both clocks change in one statement list, so that no register on either
  // clock sees the other clock's registers already updated on a shared edge.
  integer edge_count;

  initial begin
    clk        = 1'b0;
    axi_clk    = 1'b0;
    edge_count = 0;
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      if (edge_count % 2 == 0)
        axi_clk = 1'b1;
      else
        axi_clk = 1'b0;
      edge_count = edge_count + 1;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------
  // scan_out is left out: in functional mode it shows the last flop of its
  // chain, which may be a datapath flop without reset, so it is test data
  // rather than a control output.
  wire [11:0] control = {clu_ready, cod_valid, cod_last,
                         axi_awready, axi_wready, axi_bvalid, axi_bresp,
                         axi_arready, axi_rvalid, axi_rresp};

  reg         judging;
  integer     unknown_edges;
  integer     checked_edges;

  task report_unknown;
    begin
      if (clk)
        $display("fourstate: unknown control output at %0t, rising clk edge of cycle %0d:", $realtime,
                 edge_count);
      else
        $display("fourstate: unknown control output at %0t, falling clk edge of cycle %0d:", $realtime,
                 edge_count);
      if (^clu_ready   === 1'bx) $display("  clu_ready   = %b", clu_ready);
      if (^cod_valid   === 1'bx) $display("  cod_valid   = %b", cod_valid);
      if (^cod_last    === 1'bx) $display("  cod_last    = %b", cod_last);
      if (^axi_awready === 1'bx) $display("  axi_awready = %b", axi_awready);
      if (^axi_wready  === 1'bx) $display("  axi_wready  = %b", axi_wready);
      if (^axi_bvalid  === 1'bx) $display("  axi_bvalid  = %b", axi_bvalid);
      if (^axi_bresp   === 1'bx) $display("  axi_bresp   = %b", axi_bresp);
      if (^axi_arready === 1'bx) $display("  axi_arready = %b", axi_arready);
      if (^axi_rvalid  === 1'bx) $display("  axi_rvalid  = %b", axi_rvalid);
      if (^axi_rresp   === 1'bx) $display("  axi_rresp   = %b", axi_rresp);
    end
  endtask

  // Sampled on both clk edges, before the edge's own updates
  always @(clk) begin
    if (judging) begin
      checked_edges = checked_edges + 1;
      if (^control === 1'bx) begin
        unknown_edges = unknown_edges + 1;
        if (unknown_edges <= REPORT_LIMIT)
          report_unknown;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1200;

    $timeformat(-9, 1, " ns", 0);
    judging       = 1'b0;
    unknown_edges = 0;
    checked_edges = 0;

    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    clu_valid   = 1'b0;
    clu_frame   = 1'b0;
    clu_data    = 80'd0;
    cod_ready   = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr  = 16'd0;
    axi_wvalid  = 1'b0;
    axi_wdata   = 32'd0;
    axi_wstrb   = 4'd0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = 16'd0;
    axi_rready  = 1'b1;
    scan_en     = 1'b0;
    scan_in     = 9'd0;

    // Both resets at their minimum lengths, from the first edge of each clock.
    // The 4th axi_clk edge is the 7th clk edge, so axi_rst_n rises first.
    repeat (2 * AXI_RESET - 1) @(posedge clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (CORE_RESET - 2 * AXI_RESET + 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Judged from the first clk edge that samples rst_n high. Judging starts
    // 1 ns after the falling edge, since at the edge itself the sampling
    // process may or may not see it, which counted one edge more in a
    // gate-level run than in the RTL.
    $display("fourstate: judged from the rising clk edge of cycle %0d (%0t) for %0d clk cycles", edge_count + 1,
             $realtime + CLK_HALF_NS, cycles);
    #1;
    judging = 1'b1;
    repeat (cycles) @(posedge clk);
    #(CLK_HALF_NS / 2);
    judging = 1'b0;

    if (unknown_edges == 0 && checked_edges == 2 * cycles - 1)
      $display("FOURSTATE PASS: 12 control output bits known on all %0d clk edges after reset",
               checked_edges);
    else
      $display("FOURSTATE FAIL: %0d of %0d clk edges with an unknown control output",
               unknown_edges, checked_edges);
    $finish;
  end

endmodule
