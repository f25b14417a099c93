// ---------------------------------------------------------------------------
// tcc_tb.sv    top-level self-checking testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_tb;

  // ===========================================================================
  // Limits, register map and codes
  // ===========================================================================

  localparam int MAX_WORDS   = 16384;
  localparam int MAX_EXPECT  = 16384;
  localparam int MAX_FRAMES  = 256;
  localparam int MAX_LANES   = 8;
  localparam int MAX_UPDATES = 4096;
  localparam int MAX_ERRORS  = 20;

  localparam logic [15:0] ID_ADDRESS        = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS   = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS    = 16'h0008;
  localparam logic [15:0] LANES_ADDRESS     = 16'h000C;
  localparam logic [15:0] FRAMES_ADDRESS    = 16'h0010;
  localparam logic [15:0] CLUSTERS_ADDRESS  = 16'h0014;
  localparam logic [15:0] DISCARDED_ADDRESS = 16'h0018;
  localparam logic [15:0] WORDS_ADDRESS     = 16'h001C;
  localparam logic [15:0] STALLS_ADDRESS    = 16'h0020;
  localparam logic [15:0] LOADS_ADDRESS     = 16'h0024;
  localparam logic [15:0] REJECTS_ADDRESS   = 16'h0028;
  localparam logic [15:0] ERRTAB_ADDRESS    = 16'h1000;
  localparam logic [15:0] CONTEXT_ADDRESS   = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5443_0100;

  localparam logic [31:0] PAUSED     = 32'h1;
  localparam logic [31:0] INIT_BUSY  = 32'h2;
  localparam logic [31:0] FRAME_OPEN = 32'h4;
  localparam logic [31:0] DISCARDING = 32'h8;

  localparam int OKAY      = 0;
  localparam int SLVERR    = 2;
  localparam int DECERR    = 3;
  localparam int ABANDONED = 4;
  localparam int NO_REPLY  = 5;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 3;
  localparam int INIT_CYCLES       = 1024;
  localparam int AXI_TIMEOUT       = 400;
  localparam int CORE_LATENCY      = 8;
  localparam int AXI_LATENCY       = 10;

  localparam int MON_OFF    = 0;
  localparam int MON_HEADER = 1;
  localparam int MON_FRAME  = 2;
  localparam int MON_CHUNK  = 3;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk         = 1'b0;
  logic        axi_clk     = 1'b0;
  logic        rst_n       = 1'b0;
  logic        axi_rst_n   = 1'b0;

  logic        clu_valid   = 1'b0;
  logic        clu_frame   = 1'b0;
  logic [79:0] clu_data    = '0;
  wire         clu_ready;

  wire         cod_valid;
  wire         cod_last;
  wire  [63:0] cod_data;
  logic        cod_ready   = 1'b0;

  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [15:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic  [3:0] axi_wstrb   = '0;
  wire         axi_bvalid;
  logic        axi_bready  = 1'b0;
  wire   [1:0] axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [15:0] axi_araddr  = '0;
  wire         axi_rvalid;
  logic        axi_rready  = 1'b0;
  wire  [31:0] axi_rdata;
  wire   [1:0] axi_rresp;

  logic        scan_en     = 1'b0;
  logic  [8:0] scan_in     = '0;
  wire   [8:0] scan_out;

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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // axi_clk toggles on every clk rising edge, so each of its rising edges
  // coincides with every other rising edge of clk.
  real         period_ns = 12.0;
  int unsigned cycle     = 0;
  int unsigned axi_edge  = 0;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_edge <= axi_edge + 1;

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  // A reset sampled low on edge k holds its domain's outputs at their reset
  // values after edge k + 3, so bit 3 of each history marks those cycles.
  int         core_low_edges  = 0;
  int         core_high_edges = 0;
  logic [3:0] core_history    = '0;
  logic [3:0] axi_history     = '0;
  bit         core_acted      = 1'b0;
  bit         axi_acted       = 1'b0;
  int         core_generation = 0;
  int         core_fall_edge  = 0;

  // core_fall_edge numbers the clk edges from the last fall of rst_n, the
  // first edge that samples it low being edge 1
  always @(posedge clk) begin
    core_history <= {core_history[2:0], ~rst_n};
    if (core_history[2])
      core_acted <= 1'b1;
    if (!rst_n && !core_history[0])
      core_fall_edge <= 1;
    else
      core_fall_edge <= core_fall_edge + 1;
    if (!rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge axi_clk) begin
    axi_history <= {axi_history[2:0], ~axi_rst_n};
    if (axi_history[2])
      axi_acted <= 1'b1;
  end

  // clk edge (value of cycle after it) that last sampled rst_n low first
  int unsigned core_fall_cycle = 0;

  always @(posedge clk)
    if (!rst_n && !core_history[0])
      core_fall_cycle <= cycle + 1;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int          errors        = 0;
  int unsigned last_progress = 0;
  int unsigned max_cycles    = 400000;
  string       test_name     = "";

  task automatic error(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, run stopped)", errors);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic note(input string message);
    $display("%s: %s", test_name, message);
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [83:0] input_file   [0:MAX_WORDS - 1];
  logic [67:0] expect_file  [0:MAX_EXPECT - 1];
  logic [31:0] errtab_file  [0:255];
  logic [31:0] meta_file    [0:7];
  logic [63:0] updates_file [0:MAX_UPDATES - 1];

  string       case_name     = "";
  string       cases_folder  = "tests/cases";
  int          case_words    = 0;
  int          expect_lines  = 0;
  int          case_frames   = 0;
  int          case_clusters = 0;
  int          case_bins     = 0;
  int          case_lanes    = 0;
  int          update_count  = 0;
  int          lanes         = 4;

  // expected output, per frame of the case
  int          expect_frames = 0;
  int          expect_header  [MAX_FRAMES];
  int          expect_trailer [MAX_FRAMES];
  int          expect_start   [MAX_FRAMES][MAX_LANES];
  int          expect_count   [MAX_FRAMES][MAX_LANES];

  task automatic load_case(input string name);
    string folder;
    int    frame;
    int    tag;
    int    lane;

    folder = {cases_folder, "/", name, "/"};
    for (int i = 0; i < 8; i++)
      meta_file[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta_file);
    if (meta_file[6] == 32'hFFFF_FFFF || meta_file[7] == 32'hFFFF_FFFF)
      fatal($sformatf("case %s: cannot read %smeta.hex", name, folder));

    case_words    = meta_file[0];
    expect_lines  = meta_file[1];
    case_frames   = meta_file[2];
    case_clusters = meta_file[3];
    case_bins     = meta_file[4];
    case_lanes    = meta_file[6];
    update_count  = meta_file[7];
    if (case_words > MAX_WORDS / 2 || expect_lines > MAX_EXPECT || case_frames > MAX_FRAMES / 2
        || update_count > MAX_UPDATES || case_lanes < 1 || case_lanes > MAX_LANES)
      fatal($sformatf("case %s: meta.hex gives sizes beyond the bench's limits", name));

    for (int i = 0; i < case_words; i++)
      input_file[i] = {84{1'b1}};
    for (int i = 0; i < expect_lines; i++)
      expect_file[i] = {68{1'b1}};
    for (int i = 0; i < 256; i++)
      errtab_file[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "input.hex"}, input_file);
    $readmemh({folder, "expect.hex"}, expect_file);
    $readmemh({folder, "errtab.hex"}, errtab_file);
    if (update_count > 0)
      $readmemh({folder, "updates.hex"}, updates_file);
    if (case_words > 0 && input_file[case_words - 1] === {84{1'b1}})
      fatal($sformatf("case %s: input.hex is shorter than meta.hex says", name));
    if (expect_lines > 0 && expect_file[expect_lines - 1] === {68{1'b1}})
      fatal($sformatf("case %s: expect.hex is shorter than meta.hex says", name));

    // split the expected output into frames and lanes
    expect_frames = 0;
    frame         = -1;
    for (int i = 0; i < expect_lines; i++) begin
      tag = int'(expect_file[i][67:64]);
      if (tag == 0) begin
        frame++;
        expect_frames++;
        expect_header[frame]  = i;
        expect_trailer[frame] = -1;
        for (int l = 0; l < MAX_LANES; l++) begin
          expect_start[frame][l] = 0;
          expect_count[frame][l] = 0;
        end
      end else if (frame < 0) begin
        fatal($sformatf("case %s: expect.hex line %0d precedes the first header", name, i + 1));
      end else if (tag == 15) begin
        expect_trailer[frame] = i;
      end else begin
        lane = tag - 1;
        if (lane >= case_lanes)
          fatal($sformatf("case %s: expect.hex line %0d names lane %0d", name, i + 1, lane));
        if (expect_count[frame][lane] == 0)
          expect_start[frame][lane] = i;
        else if (expect_start[frame][lane] + expect_count[frame][lane] != i)
          fatal($sformatf("case %s: expect.hex lane %0d of frame %0d is not contiguous", name, lane, frame));
        expect_count[frame][lane]++;
      end
    end
    if (expect_frames != case_frames)
      fatal($sformatf("case %s: expect.hex holds %0d headers, meta.hex says %0d", name, expect_frames, case_frames));
    case_name = name;
  endtask

  // ===========================================================================
  // Stream
  // ===========================================================================

  logic        stream_frame   [MAX_WORDS];
  logic [79:0] stream_data    [MAX_WORDS];
  int          stream_ordinal [MAX_WORDS];
  int unsigned accept_cycle   [MAX_WORDS];
  int          stream_length  = 0;

  // frames that the stream opens
  int          markers = 0;
  int          marker_position [MAX_FRAMES];
  logic [31:0] frame_number    [MAX_FRAMES];
  int          frame_clusters  [MAX_FRAMES];
  bit          frame_closed    [MAX_FRAMES];
  bit          frame_checked   [MAX_FRAMES];
  bit          pause_at        [MAX_FRAMES];
  int          discards_before = 0;

  task automatic stream_from_case(input int frames_limit);
    int ordinal;

    stream_length = 0;
    ordinal       = 0;
    for (int i = 0; i < case_words; i++) begin
      stream_frame[i] = input_file[i][80];
      stream_data[i]  = input_file[i][79:0];
      stream_length   = i + 1;
      if (input_file[i][80]) begin
        ordinal++;
        if (frames_limit > 0 && ordinal > frames_limit)
          break;
      end
    end
  endtask

  task automatic append_word(input logic frame, input logic [79:0] data);
    if (stream_length >= MAX_WORDS)
      fatal("stream longer than the bench's limit");
    stream_frame[stream_length] = frame;
    stream_data[stream_length]  = data;
    stream_length++;
  endtask

  function automatic logic [79:0] cluster_word(input bit is_tagged, input int track, input int row,
                                               input int pad, input int time_position, input int qtot,
                                               input int qmax, input int sigma_pad, input int sigma_time);
    return {is_tagged, 9'(track), 8'(row), 16'(pad), 16'(time_position), 12'(qtot), 10'(qmax),
            4'(sigma_pad), 4'(sigma_time)};
  endfunction

  // Works out the frames that the stream opens, and which of them expect.hex
  // covers word for word.
  task automatic prepare_stream();
    logic [63:0] word;

    markers         = 0;
    discards_before = 0;
    for (int i = 0; i < stream_length; i++) begin
      accept_cycle[i] = 0;
      if (stream_frame[i]) begin
        if (markers >= MAX_FRAMES)
          fatal("stream opens more frames than the bench's limit");
        stream_ordinal[i]        = markers;
        marker_position[markers] = i;
        frame_number[markers]    = stream_data[i][31:0];
        frame_clusters[markers]  = 0;
        frame_closed[markers]    = 1'b0;
        pause_at[markers]        = 1'b0;
        if (markers > 0)
          frame_closed[markers - 1] = 1'b1;
        markers++;
      end else begin
        stream_ordinal[i] = -1;
        if (markers == 0)
          discards_before++;
        else
          frame_clusters[markers - 1]++;
      end
    end

    for (int f = 0; f < markers; f++) begin
      frame_checked[f] = 1'b0;
      if (f < expect_frames) begin
        word = expect_file[expect_header[f]][63:0];
        if (word[31:0] != frame_number[f])
          fatal($sformatf("case %s: frame %0d header number %08h, the input marker says %08h",
                          case_name, f, word[31:0], frame_number[f]));
        if (expect_trailer[f] >= 0 && frame_closed[f]) begin
          word = expect_file[expect_trailer[f]][63:0];
          if (word[31:0] != frame_clusters[f])
            fatal($sformatf("case %s: frame %0d trailer counts %0d clusters, the input holds %0d", case_name, f,
                            word[31:0], frame_clusters[f]));
          frame_checked[f] = 1'b1;
        end
      end
    end
  endtask

  // ===========================================================================
  // Input driver
  // ===========================================================================

  bit          driver_running = 1'b0;
  int          driver_index   = 0;
  int          driver_limit   = 0;
  int          driver_gate    = 0;
  int          driver_mode    = 0;
  int          driver_burst   = 0;
  bit          driver_on      = 1'b1;
  int unsigned last_accept    = 0;

  function automatic bit driver_offers();
    if (!driver_running || driver_index >= driver_limit)
      return 1'b0;
    if (stream_frame[driver_index] && stream_ordinal[driver_index] >= driver_gate)
      return 1'b0;
    if (driver_mode == 0)
      return 1'b1;
    if (driver_burst == 0) begin
      driver_on    = !driver_on;
      driver_burst = driver_on ? $urandom_range(40, 1) : $urandom_range(30, 1);
    end
    driver_burst--;
    return driver_on;
  endfunction

  task automatic drive_input();
    if (driver_offers()) begin
      clu_valid = 1'b1;
      clu_frame = stream_frame[driver_index];
      clu_data  = stream_data[driver_index];
    end else begin
      clu_valid = 1'b0;
      clu_frame = 1'($urandom);
      clu_data  = {16'($urandom), $urandom, $urandom};
    end
  endtask

  task automatic restart_driver();
    driver_index   = 0;
    driver_limit   = stream_length;
    driver_gate    = 0;
    driver_running = 1'b1;
  endtask

  // ===========================================================================
  // Output ready
  // ===========================================================================

  int ready_mode     = 0;
  int ready_percent  = 100;
  int ready_boundary = -1;

  // ready_boundary, when set, gives the percentage outside the stop phases
  task automatic drive_ready();
    if (ready_boundary >= 0 && ready_mode != 2) begin
      cod_ready = ($urandom_range(99, 0) < ready_boundary);
      return;
    end
    case (ready_mode)
      0:       cod_ready = 1'b1;
      1:       cod_ready = ($urandom_range(99, 0) < ready_percent);
      2:       cod_ready = 1'b0;
      3:       cod_ready = ~cod_ready;
      default: cod_ready = 1'b1;
    endcase
  endtask

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  int          monitor_state = MON_OFF;
  int          monitor_frame = 0;
  int          monitor_lane  = 0;
  int          monitor_left  = 0;
  int          received      [MAX_LANES];
  int          sequence_next [MAX_LANES];
  int          last_count    [MAX_LANES];
  int unsigned words_seen    = 0;
  int          chunks_seen   = 0;
  bit          output_held   = 1'b0;
  logic [63:0] held_data     = '0;
  logic        held_last     = 1'b0;

  // table writes answered OKAY since rst_n, and those the case does not know of
  int          loads_count   = 0;
  int          rejects_count = 0;
  int          extra_loads   = 0;

  task automatic restart_monitor();
    monitor_state = MON_HEADER;
    monitor_frame = 0;
    words_seen    = 0;
    output_held   = 1'b0;
  endtask

  task automatic check_header(input logic [63:0] word);
    int          f;
    logic [63:0] expected;

    f = monitor_frame;
    if (word[59:56] != 4'(lanes))
      error($sformatf("frame %0d header %016h: lane field %0d, expected %0d", f, word, word[59:56], lanes));
    if (word[55:40] != 16'(loads_count))
      error($sformatf("frame %0d header %016h: table loads %0d, expected %0d", f, word, word[55:40],
                      loads_count % 65536));
    if (word[39:32] != 8'h00)
      error($sformatf("frame %0d header %016h: bits 39:32 are not zero", f, word));
    if (word[31:0] != frame_number[f])
      error($sformatf("frame %0d header %016h: frame number %08h, expected %08h", f, word, word[31:0],
                      frame_number[f]));
    if (f < expect_frames) begin
      expected = expect_file[expect_header[f]][63:0];
      if (int'(expected[55:40]) + extra_loads != loads_count)
        error($sformatf("frame %0d: expect.hex counts %0d table loads, the bench made %0d of the case's",
                        f, expected[55:40], loads_count - extra_loads));
      expected[55:40] = word[55:40];
      if (word != expected)
        error($sformatf("frame %0d header: expected %016h, got %016h", f, expected, word));
    end
  endtask

  task automatic check_trailer(input logic [63:0] word);
    int f;
    int dealt;

    f = monitor_frame;
    if (word[59:32] != 28'h0)
      error($sformatf("frame %0d trailer %016h: bits 59:32 are not zero", f, word));
    if (word[31:0] != 32'(frame_clusters[f]))
      error($sformatf("frame %0d trailer: %0d clusters, expected %0d", f, word[31:0], frame_clusters[f]));
    if (!frame_closed[f])
      error($sformatf("frame %0d trailer %016h, but no marker has closed the frame", f, word));
    if (frame_checked[f] && word != expect_file[expect_trailer[f]][63:0])
      error($sformatf("frame %0d trailer: expected %016h, got %016h", f, expect_file[expect_trailer[f]][63:0], word));
    for (int l = 0; l < lanes; l++) begin
      dealt = (frame_clusters[f] > l) ? 1 : 0;
      if (frame_checked[f] && received[l] != expect_count[f][l])
        error($sformatf("frame %0d lane %0d: %0d payload words, expected %0d", f, l, received[l],
                        expect_count[f][l]));
      if (!frame_checked[f] && dealt == 1 && received[l] == 0)
        error($sformatf("frame %0d lane %0d: coded clusters but sent no payload", f, l));
    end
  endtask

  task automatic monitor_word(input logic [63:0] word, input logic last);
    int          f;
    int          lane;
    int          count;
    int          position;
    logic [63:0] expected;

    f = monitor_frame;
    case (monitor_state)
      MON_OFF:
        error($sformatf("output word %016h while no output is expected", word));

      MON_HEADER: begin
        if (last)
          error($sformatf("frame %0d: cod_last on the header %016h", f, word));
        if (word[63:60] != 4'hA) begin
          error($sformatf("frame %0d: expected a header, got %016h", f, word));
        end else if (f >= markers) begin
          error($sformatf("header %016h after the last frame that the input opens", word));
        end else begin
          check_header(word);
          monitor_state = MON_FRAME;
          for (int l = 0; l < MAX_LANES; l++) begin
            received[l]      = 0;
            sequence_next[l] = 0;
          end
        end
      end

      MON_FRAME: begin
        if (word[63:60] == 4'hC) begin
          if (last)
            error($sformatf("frame %0d: cod_last on the chunk header %016h", f, word));
          lane  = int'(word[59:56]);
          count = int'(word[55:48]);
          if (word[31:0] != 32'h0)
            error($sformatf("frame %0d chunk header %016h: bits 31:0 are not zero", f, word));
          if (count < 1 || count > 8)
            error($sformatf("frame %0d chunk header %016h: %0d payload words", f, word, count));
          if (lane >= lanes) begin
            error($sformatf("frame %0d chunk header %016h names lane %0d", f, word, lane));
            lane = -1;
          end else begin
            if (frame_clusters[f] <= lane)
              error($sformatf("frame %0d: lane %0d was dealt no cluster but sends chunk %016h", f, lane, word));
            if (sequence_next[lane] > 0 && last_count[lane] != 8)
              error($sformatf("frame %0d lane %0d: chunk %0d follows a chunk of %0d words, only the last may be short",
                              f, lane, sequence_next[lane], last_count[lane]));
            last_count[lane] = count;
            if (word[47:32] != 16'(sequence_next[lane]))
              error($sformatf("frame %0d lane %0d: chunk sequence %0d, expected %0d", f, lane, word[47:32],
                              sequence_next[lane] % 65536));
            sequence_next[lane]++;
          end
          chunks_seen++;
          monitor_lane = lane;
          monitor_left = count;
          if (count > 0)
            monitor_state = MON_CHUNK;
        end else if (word[63:60] == 4'hE) begin
          if (!last)
            error($sformatf("frame %0d: trailer %016h without cod_last", f, word));
          check_trailer(word);
          monitor_frame++;
          monitor_state = MON_HEADER;
        end else begin
          error($sformatf("frame %0d: %016h is neither a chunk header nor a trailer", f, word));
        end
      end

      MON_CHUNK: begin
        lane = monitor_lane;
        if (last)
          error($sformatf("frame %0d lane %0d: cod_last on the payload word %016h", f, lane, word));
        if (lane >= 0) begin
          position = received[lane];
          if (frame_checked[f]) begin
            if (position >= expect_count[f][lane]) begin
              error($sformatf("frame %0d lane %0d word %0d: beyond the %0d expected words, got %016h", f, lane,
                              position, expect_count[f][lane], word));
            end else begin
              expected = expect_file[expect_start[f][lane] + position][63:0];
              if (word != expected)
                error($sformatf("frame %0d lane %0d word %0d: expected %016h, got %016h", f, lane, position,
                                expected, word));
            end
          end
          received[lane]++;
        end
        monitor_left--;
        if (monitor_left == 0)
          monitor_state = MON_FRAME;
      end

      default:
        error("output monitor in an unknown state");
    endcase
  endtask

  // ===========================================================================
  // Register port state
  // ===========================================================================

  bit          axi_busy        = 1'b0;
  bit          write_open      = 1'b0;
  bit          read_open       = 1'b0;
  int          ready_delay_max = 0;
  int unsigned handshake_cycle = 0;
  event        address_taken;
  bit          b_held          = 1'b0;
  logic  [1:0] held_bresp      = '0;
  bit          r_held          = 1'b0;
  logic  [1:0] held_rresp      = '0;
  logic [31:0] held_rdata      = '0;

  // bench's view of the tables
  logic [31:0] model_errtab  [256];
  logic  [7:0] model_context [MAX_LANES][512];

  // clu_ready must be 0 while this is set or before init_until
  bit          paused_known = 1'b1;
  int unsigned init_until   = 0;

  // first clk edge that samples rst_n high, and the last STALLS read since
  int unsigned release_cycle = 0;
  logic [31:0] last_stalls   = '0;

  // ===========================================================================
  // Per-cycle drive and check
  // ===========================================================================

  // Inputs change on the falling edge of clk. Checks run a fifth of a cycle
  // later, when every input and output holds the value that the next rising
  // edge samples.
  bit random_inputs = 1'b0;

  always begin : cycle_process
    @(negedge clk);
    if (!random_inputs) begin
      drive_input();
      drive_ready();
    end
    #(period_ns * 0.2);
    check_input();
    check_output();
    if (!axi_clk)
      check_register_port();
  end

  task automatic check_input();
    bit blocked;

    blocked = core_history[3]
           || (core_acted && rst_n && core_history == 4'h0 && (cycle < init_until || paused_known));
    if (blocked && clu_ready === 1'b1)
      error($sformatf("clu_ready is 1 while the core is %s", core_history[3] ? "in reset" :
                      cycle < init_until ? "initializing" : "paused"));
    if (clu_valid && clu_ready) begin
      accept_cycle[driver_index] = cycle + 1;
      driver_index++;
      last_accept   = cycle + 1;
      last_progress = cycle;
    end
  endtask

  task automatic check_output();
    if (core_history[3] && (cod_valid !== 1'b0 || cod_last !== 1'b0))
      error("cod_valid or cod_last is not 0 while the core is in reset");
    if (!core_acted || core_history != 4'h0 || !rst_n) begin
      output_held = 1'b0;
      return;
    end
    if (output_held && !(cod_valid === 1'b1 && cod_data === held_data && cod_last === held_last))
      error($sformatf("output word %016h changed or was withdrawn before its transfer", held_data));
    output_held = cod_valid && !cod_ready;
    held_data   = cod_data;
    held_last   = cod_last;
    if (cod_valid && cod_ready) begin
      words_seen++;
      last_progress = cycle;
      monitor_word(cod_data, cod_last);
    end
  endtask

  task automatic check_register_port();
    bit core_blocked;

    if (axi_history[3] && (axi_awready || axi_arready || axi_bvalid || axi_rvalid || axi_bresp != 2'b00
                           || axi_rresp != 2'b00))
      error("register port outputs are not at their reset values during axi_rst_n");

    // The core's registers are reset on the edge three after each edge that
    // samples rst_n low, so no address transfer may complete on such an edge.
    if (core_history[2] && axi_arvalid && axi_arready)
      error($sformatf("read address transfer at clk edge %0d of rst_n, while the core is in reset",
                      core_fall_edge + 1));
    else if (core_history[2] && axi_awvalid && axi_awready)
      error($sformatf("write address transfer at clk edge %0d of rst_n, while the core is in reset",
                      core_fall_edge + 1));
    core_blocked = core_low_edges >= CORE_RESET_CYCLES
                || (core_acted && core_high_edges >= 1 && core_high_edges <= 3);
    if (core_blocked && (axi_awready || axi_arready))
      error("the register port takes an address while the core is in reset");
    if (!axi_acted || !axi_rst_n || axi_history != 4'h0) begin
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end
    if (axi_awready !== axi_wready)
      error("axi_awready and axi_wready differ");
    if (axi_awready && !(axi_awvalid && axi_wvalid))
      error("axi_awready without both axi_awvalid and axi_wvalid");
    if (axi_arready && !axi_arvalid)
      error("axi_arready without axi_arvalid");
    if (axi_arready && axi_awready)
      error("a read and a write are taken in the same cycle");
    if (axi_awready && read_open)
      error("a write is taken while a read is in progress");
    if (axi_arready && write_open)
      error("a read is taken while a write is in progress");
    if (axi_bvalid && !write_open)
      error("axi_bvalid without a write in progress");
    if (axi_rvalid && !read_open)
      error("axi_rvalid without a read in progress");
    if (b_held && !(axi_bvalid && axi_bresp == held_bresp))
      error("write response changed or withdrawn before axi_bready");
    if (r_held && !(axi_rvalid && axi_rresp == held_rresp && axi_rdata == held_rdata))
      error("read response changed or withdrawn before axi_rready");
    b_held     = axi_bvalid && !axi_bready;
    held_bresp = axi_bresp;
    r_held     = axi_rvalid && !axi_rready;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  always @(posedge clk) begin
    if (cycle > max_cycles)
      fatal($sformatf("watchdog: the run exceeds %0d cycles", max_cycles));
    if (cycle - last_progress > 30000)
      fatal($sformatf("watchdog: nothing moved for 30000 cycles (input word %0d of %0d, frame %0d)",
                      driver_index, driver_limit, monitor_frame));
  end

  // ===========================================================================
  // Register port master
  // ===========================================================================

  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_claim(input bit now);
    if (!now)
      axi_tick();
    while (axi_busy)
      axi_tick();
    axi_busy = 1'b1;
  endtask

  task automatic axi_drop();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    write_open  = 1'b0;
    read_open   = 1'b0;
    axi_busy    = 1'b0;
  endtask

  function automatic bit is_table(input logic [15:0] address);
    return (address >= ERRTAB_ADDRESS && address < ERRTAB_ADDRESS + 16'h0400)
        || (address >= CONTEXT_ADDRESS && int'(address) < int'(CONTEXT_ADDRESS) + 'h800 * lanes);
  endfunction

  function automatic int ready_delay();
    return ready_delay_max == 0 ? 0 : $urandom_range(ready_delay_max, 0);
  endfunction

  // Bookkeeping of an answered table write: the bench's copy of the tables
  // and the LOADS and REJECTS counts.
  task automatic note_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int response);
    int index;
    int lane;

    if (!is_table(address))
      return;
    if (response == SLVERR)
      rejects_count++;
    if (response != OKAY)
      return;
    loads_count++;
    if (address < CONTEXT_ADDRESS) begin
      index = int'(address[9:2]);
      for (int b = 0; b < 4; b++)
        if (strobes[b])
          model_errtab[index][8 * b +: 8] = data[8 * b +: 8];
    end else begin
      lane  = (int'(address) - int'(CONTEXT_ADDRESS)) / 'h800;
      index = int'(address[10:2]);
      if (strobes[0])
        model_context[lane][index] = data[7:0];
    end
  endtask

  // skew > 0 presents the address that many axi_clk cycles before the data,
  // skew < 0 the data first.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output int response, input bit now = 1'b0, input int skew = 0);
    int waited;
    int delay;
    int generation;

    axi_claim(now);
    response    = NO_REPLY;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobes;
    axi_awvalid = skew >= 0;
    axi_wvalid  = skew <= 0;
    for (int i = 0; i < (skew < 0 ? -skew : skew); i++) begin
      if (axi_awready || axi_wready)
        error("the register port takes a write before both valids are high");
      axi_tick();
    end
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;

    // address and data
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_drop();
        response = ABANDONED;
        return;
      end
      if (axi_awready)
        break;
      if (waited == AXI_TIMEOUT) begin
        error($sformatf("write to %04h: address not taken within %0d axi_clk cycles", address, AXI_TIMEOUT));
        axi_drop();
        return;
      end
      axi_tick();
      waited++;
    end
    generation      = core_generation;
    write_open      = 1'b1;
    handshake_cycle = cycle + 1;
    if (address == CONTROL_ADDRESS && strobes[0] && !data[0])
      paused_known = 1'b0;
    -> address_taken;
    axi_tick();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 16'($urandom);
    axi_wdata   = $urandom;
    axi_wstrb   = 4'($urandom);

    // response
    delay  = ready_delay();
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_drop();
        response = ABANDONED;
        return;
      end
      axi_bready = (delay == 0);
      if (axi_bvalid && axi_bready)
        break;
      if (delay > 0)
        delay--;
      if (waited == AXI_TIMEOUT) begin
        error($sformatf("write to %04h: no response within %0d axi_clk cycles", address, AXI_TIMEOUT));
        axi_drop();
        return;
      end
      axi_tick();
      waited++;
    end
    response = int'(axi_bresp);
    if (generation == core_generation)
      note_write(address, data, strobes, response);
    axi_tick();
    axi_bready    = 1'b0;
    write_open    = 1'b0;
    axi_busy      = 1'b0;
    last_progress = cycle;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          input bit now = 1'b0);
    int waited;
    int delay;

    axi_claim(now);
    response    = NO_REPLY;
    data        = '0;
    axi_araddr  = address;
    axi_arvalid = 1'b1;

    // address
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_drop();
        response = ABANDONED;
        return;
      end
      if (axi_arready)
        break;
      if (waited == AXI_TIMEOUT) begin
        error($sformatf("read of %04h: address not taken within %0d axi_clk cycles", address, AXI_TIMEOUT));
        axi_drop();
        return;
      end
      axi_tick();
      waited++;
    end
    read_open       = 1'b1;
    handshake_cycle = cycle + 1;
    -> address_taken;
    axi_tick();
    axi_arvalid = 1'b0;
    axi_araddr  = 16'($urandom);

    // data
    delay  = ready_delay();
    waited = 0;
    forever begin
      if (!axi_rst_n) begin
        axi_drop();
        response = ABANDONED;
        return;
      end
      axi_rready = (delay == 0);
      if (axi_rvalid && axi_rready)
        break;
      if (delay > 0)
        delay--;
      if (waited == AXI_TIMEOUT) begin
        error($sformatf("read of %04h: no response within %0d axi_clk cycles", address, AXI_TIMEOUT));
        axi_drop();
        return;
      end
      axi_tick();
      waited++;
    end
    response = int'(axi_rresp);
    data     = axi_rdata;
    if (response != OKAY && data != 32'h0)
      error($sformatf("read of %04h: response %0d with data %08h, expected 0", address, response, data));
    axi_tick();
    axi_rready    = 1'b0;
    read_open     = 1'b0;
    axi_busy      = 1'b0;
    last_progress = cycle;
  endtask

  function automatic string access_name(input bit write, input bit table_write);
    if (!write)
      return "read";
    return table_write ? "table write" : "write";
  endfunction

  function automatic string response_name(input int response);
    case (response)
      OKAY:      return "OKAY";
      1:         return "EXOKAY";
      SLVERR:    return "SLVERR";
      DECERR:    return "DECERR";
      ABANDONED: return "abandoned";
      default:   return "no response";
    endcase
  endfunction

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input int expected, input string what);
    int response;

    axi_write(address, data, strobes, response);
    if (response != expected)
      error($sformatf("%s: write of %08h to %04h answered %s, expected %s", what, data, address,
                      response_name(response), response_name(expected)));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected_data, input int expected,
                             input string what);
    int          response;
    logic [31:0] data;

    axi_read(address, data, response);
    if (response != expected)
      error($sformatf("%s: read of %04h answered %s, expected %s", what, address, response_name(response),
                      response_name(expected)));
    else if (data != expected_data)
      error($sformatf("%s: read of %04h returned %08h, expected %08h", what, address, data, expected_data));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;

    axi_read(address, data, response);
    if (response != OKAY)
      error($sformatf("read of register %04h answered %s", address, response_name(response)));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int timeout,
                             input string what, output logic [31:0] status);
    int unsigned start;

    start = cycle;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if ((status & mask) == value)
        return;
      if (cycle - start > timeout) begin
        error($sformatf("%s: STATUS %08h after %0d cycles", what, status, cycle - start));
        return;
      end
      repeat (4)
        @(negedge clk);
    end
  endtask

  function automatic logic [15:0] errtab_address(input int index);
    return ERRTAB_ADDRESS + 16'(4 * index);
  endfunction

  function automatic logic [15:0] context_address(input int lane, input int index);
    return CONTEXT_ADDRESS + 16'('h800 * lane + 4 * index);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset_asserted();
    monitor_state = MON_OFF;
    core_generation++;
    paused_known  = 1'b1;
  endtask

  task automatic core_reset_released();
    release_cycle = cycle + 1;
    last_stalls   = '0;
    init_until    = cycle + 1 + INIT_CYCLES;
    loads_count   = 0;
    rejects_count = 0;
    extra_loads   = 0;
    paused_known  = 1'b1;
    restart_monitor();
  endtask

  // called on a falling edge of clk
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_reset_asserted();
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  // called on an axi tick
  task automatic axi_reset_pulse();
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES)
      @(posedge axi_clk);
    axi_tick();
    axi_rst_n = 1'b1;
  endtask

  // Starts a read of ID in the first axi_clk cycle after a release, checks
  // that its address is taken within `latency` clk cycles of the edge that
  // first samples the release, and returns after the response.
  task automatic access_after_release(input int unsigned release_edge, input int latency, input string what);
    int          response;
    logic [31:0] data;
    int unsigned taken;

    axi_read(ID_ADDRESS, data, response, 1'b1);
    taken = handshake_cycle;
    if (response != OKAY || data != ID_VALUE)
      error($sformatf("%s: first read of ID answered %s with %08h", what, response_name(response), data));
    note($sformatf("%s: first address taken %0d clk cycles after the release", what, taken - release_edge));
    if (taken - release_edge > latency)
      error($sformatf("%s: address taken %0d clk cycles after the release, at most %0d allowed", what,
                      taken - release_edge, latency));
  endtask

  // Both resets from time zero, or after random inputs when random_start is
  // set, each at its minimum length.
  task automatic power_on(input bit random_start);
    if (random_start) begin
      random_inputs = 1'b1;
      rst_n         = 1'b1;
      axi_rst_n     = 1'b1;
      repeat ($urandom_range(20, 3)) begin
        @(negedge clk);
        clu_valid   = 1'($urandom);
        clu_frame   = 1'($urandom);
        clu_data    = {16'($urandom), $urandom, $urandom};
        axi_awvalid = 1'($urandom);
        axi_wvalid  = 1'($urandom);
        axi_arvalid = 1'($urandom);
        axi_bready  = 1'($urandom);
        axi_rready  = 1'($urandom);
        axi_awaddr  = 16'($urandom);
        axi_araddr  = 16'($urandom);
        axi_wdata   = $urandom;
        axi_wstrb   = 4'($urandom);
        cod_ready   = 1'($urandom);
      end
      axi_tick();
      axi_drop();
      clu_valid     = 1'b0;
      random_inputs = 1'b0;
    end
    fork
      core_reset_pulse();
      begin
        if (random_start)
          axi_reset_pulse();
        else begin
          repeat (AXI_RESET_CYCLES)
            @(posedge axi_clk);
          axi_tick();
          axi_rst_n = 1'b1;
        end
      end
    join
  endtask

  // ===========================================================================
  // Start-up, pauses and tables
  // ===========================================================================

  int          stalls_at_pause  [MAX_FRAMES];
  int          clusters_at_pause[MAX_FRAMES];
  bit          read_back_all    = 1'b0;
  bit          pause_requested  = 1'b0;
  bit          intruder_active  = 1'b0;
  int          intruded         [$];
  bit          check_discards   = 1'b1;

  task automatic check_counters_zero(input string what);
    expect_read(FRAMES_ADDRESS,    32'h0, OKAY, what);
    expect_read(CLUSTERS_ADDRESS,  32'h0, OKAY, what);
    expect_read(DISCARDED_ADDRESS, 32'h0, OKAY, what);
    expect_read(WORDS_ADDRESS,     32'h0, OKAY, what);
    expect_read(STALLS_ADDRESS,    32'h0, OKAY, what);
    expect_read(LOADS_ADDRESS,     32'h0, OKAY, what);
    expect_read(REJECTS_ADDRESS,   32'h0, OKAY, what);
  endtask

  task automatic clear_context_model();
    for (int l = 0; l < MAX_LANES; l++)
      for (int i = 0; i < 512; i++)
        model_context[l][i] = 8'h00;
  endtask

  task automatic load_error_table();
    for (int i = 0; i < 256; i++)
      expect_write(errtab_address(i), errtab_file[i], 4'hF, OKAY, "error table load");
  endtask

  task automatic read_back_errtab(input int index, input string what);
    expect_read(errtab_address(index), model_errtab[index], OKAY, what);
  endtask

  task automatic read_back_context(input int lane, input int index, input string what);
    expect_read(context_address(lane, index), {24'h0, model_context[lane][index]}, OKAY, what);
  endtask

  // Table writes of updates.hex for frame f, each read back afterwards, and
  // a sample of the other entries.
  task automatic apply_updates(input int f);
    logic [63:0] line;
    int          index;
    int          lane;
    int          applied;
    string       what;

    what    = $sformatf("updates before frame %0d", f);
    applied = 0;
    for (int u = 0; u < update_count; u++) begin
      line  = updates_file[u];
      index = int'(line[47:32]);
      if (int'(line[63:48]) != f)
        continue;
      applied++;
      if (index < 256)
        expect_write(errtab_address(index), line[31:0], 4'hF, OKAY, what);
      else if (index >= 'h8000 && index < 'h8000 + 512 * lanes)
        expect_write(context_address((index - 'h8000) / 512, (index - 'h8000) % 512), line[31:0], 4'hF, OKAY,
                     what);
      else
        fatal($sformatf("case %s: updates.hex index %04h is outside the tables", case_name, index));
    end
    for (int u = 0; u < update_count; u++) begin
      line  = updates_file[u];
      index = int'(line[47:32]);
      if (int'(line[63:48]) != f)
        continue;
      if (index < 256)
        read_back_errtab(index, what);
      else
        read_back_context((index - 'h8000) / 512, (index - 'h8000) % 512, what);
    end
    if (applied > 0 || read_back_all) begin
      for (int k = 0; k < 8; k++) begin
        index = $urandom_range(255, 0);
        read_back_errtab(index, what);
        lane  = $urandom_range(lanes - 1, 0);
        index = $urandom_range(511, 0);
        read_back_context(lane, index, what);
      end
      while (intruded.size() > 0)
        read_back_errtab(intruded.pop_front(), "error table entry after a refused write");
    end
    if (applied > 0)
      note($sformatf("%0d table writes before frame %0d", applied, f));
  endtask

  // STALLS counts clk cycles since the release, so it can neither exceed
  // them nor fall.
  task automatic check_stalls(input logic [31:0] value, input string what);
    if (value > cycle - release_cycle || value < last_stalls)
      error($sformatf("%s: STALLS reads %08h after %08h, %0d cycles after the release", what, value, last_stalls,
                      cycle - release_cycle));
    last_stalls = value;
  endtask

  // Work done in every pause, before frame f opens.
  task automatic pause_work(input int f);
    logic [31:0] value;

    read_register(STALLS_ADDRESS, value);
    check_stalls(value, $sformatf("pause before frame %0d", f));
    stalls_at_pause[f] = value;
    read_register(CLUSTERS_ADDRESS, value);
    clusters_at_pause[f] = value;
    apply_updates(f);
  endtask

  // After the release of rst_n: initialization, pause, tables, release.
  task automatic start_up(input string what);
    start_up_paused(what);
    expect_write(CONTROL_ADDRESS, 32'h0, 4'h1, OKAY, {what, ", release"});
  endtask

  task automatic start_up_paused(input string what);
    logic [31:0] status;

    restart_driver();
    expect_read(STATUS_ADDRESS, INIT_BUSY, OKAY, {what, ", during the initialization"});
    poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, {what, ", waiting for the pause"}, status);
    if (cycle < init_until - 8)
      error($sformatf("%s: paused %0d cycles after the release, before the initialization can end", what,
                      cycle - (init_until - INIT_CYCLES)));
    expect_read(ID_ADDRESS, ID_VALUE, OKAY, what);
    expect_read(CONTROL_ADDRESS, 32'h1, OKAY, what);
    expect_read(LANES_ADDRESS, 32'(case_lanes), OKAY, what);
    check_counters_zero(what);
    clear_context_model();
    load_error_table();
    pause_work(0);
    expect_read(LOADS_ADDRESS, 32'(loads_count), OKAY, what);
  endtask

  // The driver waits at marker f; a pause is requested, the marker offered,
  // and the pause used.
  task automatic pause_before(input int f);
    logic [31:0] status;
    string       what;

    // The input buffer can take a marker before the frame control acts on it,
    // so the pause is requested only once the previous header is out.
    what = $sformatf("pause before frame %0d", f);
    while (monitor_frame < f - 1 || (monitor_frame == f - 1 && monitor_state == MON_HEADER))
      @(negedge clk);
    pause_requested = 1'b1;
    wait (!intruder_active);
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, OKAY, what);
    driver_gate = f + 1;
    poll_status(PAUSED, PAUSED, 20000, what, status);
    paused_known = 1'b1;
    if (status != PAUSED)
      error($sformatf("%s: STATUS %08h, expected %08h", what, status, PAUSED));
    if (monitor_frame != f)
      error($sformatf("%s: paused with the output at frame %0d, state %0d", what, monitor_frame, monitor_state));
    clear_context_model();
    pause_work(f);
    expect_write(CONTROL_ADDRESS, 32'h0, 4'h1, OKAY, {what, ", release"});
    pause_requested = 1'b0;
  endtask

  task automatic wait_for_driver(input int position);
    while (driver_index < position)
      @(negedge clk);
  endtask

  // Streams the whole stream: discards, markers and pauses.
  task automatic stream_all();
    for (int f = 0; f < markers; f++) begin
      wait_for_driver(marker_position[f]);
      if (f == 0 && discards_before > 0 && check_discards) begin
        repeat (40)
          @(negedge clk);
        expect_read(DISCARDED_ADDRESS, 32'(discards_before), OKAY, "before the first marker");
        expect_read(STATUS_ADDRESS, DISCARDING, OKAY, "before the first marker");
        expect_read(CLUSTERS_ADDRESS, 32'h0, OKAY, "before the first marker");
      end
      if (f > 0 && pause_at[f])
        pause_before(f);
      driver_gate = f + 1;
    end
    wait_for_driver(driver_limit);
  endtask

  // Waits for the last header, lets the block settle, and checks the
  // counters against what the bench saw.
  task automatic finish_stream(input int discards);
    int          clusters;
    int unsigned start;
    logic [31:0] stalls;

    start = cycle;
    while (!(monitor_frame == markers - 1 && monitor_state == MON_FRAME)) begin
      @(negedge clk);
      if (cycle - start > 40000)
        fatal($sformatf("stream end: the output stopped at frame %0d", monitor_frame));
    end
    repeat (700)
      @(negedge clk);
    clusters = 0;
    for (int f = 0; f < markers; f++)
      clusters += frame_clusters[f];
    expect_read(STATUS_ADDRESS,    FRAME_OPEN,           OKAY, "end of stream");
    expect_read(FRAMES_ADDRESS,    32'(markers),         OKAY, "end of stream");
    expect_read(CLUSTERS_ADDRESS,  32'(clusters),        OKAY, "end of stream");
    expect_read(DISCARDED_ADDRESS, 32'(discards),        OKAY, "end of stream");
    expect_read(WORDS_ADDRESS,     32'(words_seen),      OKAY, "end of stream");
    expect_read(LOADS_ADDRESS,     32'(loads_count),     OKAY, "end of stream");
    expect_read(REJECTS_ADDRESS,   32'(rejects_count),   OKAY, "end of stream");
    read_register(STALLS_ADDRESS, stalls);
    check_stalls(stalls, "end of stream");
    note($sformatf("%0d frames, %0d clusters, %0d output words in %0d chunks", markers, clusters, words_seen,
                   chunks_seen));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic plain_run();
    power_on(1'b0);
    start_up("start-up");
    stream_all();
    finish_stream(discards_before);
  endtask

  // workload: throughput over the whole coded stream
  task automatic run_workload();
    int unsigned first;
    int unsigned last;
    real         cycles_per_cluster;
    real         bins_per_cluster;

    plain_run();
    first              = accept_cycle[marker_position[0]];
    last               = accept_cycle[marker_position[markers - 1]];
    cycles_per_cluster = real'(last - first) / real'(case_clusters);
    bins_per_cluster   = real'(case_bins) / real'(case_clusters);
    note($sformatf("%0d clusters in %0d cycles, %0.3f cycles per lane bin", case_clusters, last - first,
                   cycles_per_cluster * lanes / bins_per_cluster));
    $display("FIGURE cycles_per_cluster %0.4f", cycles_per_cluster);
    $display("FIGURE bins_per_cluster %0.4f", bins_per_cluster);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE steady_start_ns %0.1f", real'(first) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(last) * period_ns);
  endtask

  // Same-track issue as the issue rule allows it with the input always
  // offered and no other wait: gaps of 9 or of 11 and more cycles.
  int issue_time [MAX_WORDS];

  function automatic int ideal_stalls(input int first, input int last);
    int total;
    int time_now;
    bit ok;
    int gap;

    total    = 0;
    time_now = -1;
    for (int i = first; i < last; i++) begin
      time_now++;
      if (stream_data[i][79]) begin
        forever begin
          ok = 1'b1;
          for (int j = (i - 12 > first ? i - 12 : first); j < i; j++) begin
            gap = time_now - issue_time[j];
            if (stream_data[j][79] && stream_data[j][78:70] == stream_data[i][78:70] && (gap < 9 || gap == 10))
              ok = 1'b0;
          end
          if (ok)
            break;
          time_now++;
          total++;
        end
      end
      issue_time[i] = time_now;
    end
    return total;
  endfunction

  // Synthetic segments for the rate check, each in its own frame: m tracks in
  // rotation, constant positions, one row further at each cluster, so every
  // cluster after the first of its track is predicted exactly (28 bins, 20
  // lane cycles).
  localparam int SEGMENTS = 4;
  int segment_tracks [SEGMENTS] = '{1, 2, 3, 8};
  int segment_length [SEGMENTS] = '{40, 192, 192, 192};
  int segment_start  [SEGMENTS];

  task automatic append_segments();
    int track;

    for (int s = 0; s < SEGMENTS; s++) begin
      segment_start[s] = stream_length;
      for (int j = 0; j < segment_length[s]; j++) begin
        track = j % segment_tracks[s];
        append_word(1'b0, cluster_word(1'b1, 400 + 16 * s + track, 10 + j / segment_tracks[s], 1000 + 700 * track,
                                       3000 + 500 * track, 9, 5, 0, 0));
      end
      append_word(1'b1, 80'(32'h0005_A000 + s));
    end
  endtask

  function automatic real segment_rate(input int s, input int from, input int to);
    return real'(accept_cycle[segment_start[s] + to] - accept_cycle[segment_start[s] + from]) / real'(to - from);
  endfunction

  // spacing: same-track distances 1 to 13 of the case, then the rate of
  // alternating tracks against the traffic condition
  task automatic run_spacing();
    int  case_markers;
    int  stalls;
    int  ideal;
    int  frame;
    real rate [SEGMENTS];
    real lane_bound;

    stream_from_case(0);
    append_segments();
    prepare_stream();
    case_markers = expect_frames;
    for (int f = 1; f < markers; f++)
      pause_at[f] = 1'b1;
    plain_run();

    stalls_at_pause[0] = 0;
    for (int f = 0; f < markers - 1; f++) begin
      stalls = stalls_at_pause[f + 1] - stalls_at_pause[f];
      ideal  = ideal_stalls(marker_position[f] + 1, marker_position[f + 1]);
      note($sformatf("frame %0d: %0d clusters, %0d stall cycles (%0d with no other wait)", f, frame_clusters[f],
                     stalls, ideal));
      if (clusters_at_pause[f + 1] - (f > 0 ? clusters_at_pause[f] : 0) != frame_clusters[f])
        error($sformatf("frame %0d: CLUSTERS grew by %0d, expected %0d", f,
                        clusters_at_pause[f + 1] - (f > 0 ? clusters_at_pause[f] : 0), frame_clusters[f]));
    end

    // lone track of segment 0, where the lanes never hold issue back
    frame  = case_markers - 1;
    stalls = stalls_at_pause[frame + 1] - stalls_at_pause[frame];
    if (stalls != 8 * (segment_length[0] - 1))
      error($sformatf("lone track: STALLS counts %0d cycles, the issue rule gives %0d", stalls,
                      8 * (segment_length[0] - 1)));

    rate[0] = segment_rate(0, 10, segment_length[0] - 1);
    for (int s = 1; s < SEGMENTS; s++)
      rate[s] = segment_rate(s, 96, segment_length[s] - 1);
    lane_bound = 28.0 / real'(lanes);
    for (int s = 0; s < SEGMENTS; s++)
      note($sformatf("%0d tracks in rotation: %0.3f cycles per cluster", segment_tracks[s], rate[s]));
    if (rate[0] < 8.9 || rate[0] > 9.1)
      error($sformatf("lone track: %0.3f cycles per cluster, the issue rule gives 9", rate[0]));
    if (rate[3] > lane_bound)
      error($sformatf("8 tracks in rotation: %0.3f cycles per cluster, above %0.2f (1.0 cycle per lane bin)",
                      rate[3], lane_bound));
    if (rate[2] > lane_bound || rate[2] > 1.05 * rate[3] + 0.05)
      error($sformatf("3 tracks in rotation: %0.3f cycles per cluster against %0.3f with 8, not the full rate",
                      rate[2], rate[3]));
    if (rate[1] > rate[3] + 1.0)
      error($sformatf("2 tracks in rotation: %0.3f cycles per cluster, more than one stall cycle above %0.3f",
                      rate[1], rate[3]));
  endtask

  // tables: updates in the pauses, refused accesses while frames run
  bit intruder_on = 1'b0;

  task automatic intruder();
    int          response;
    int          index;
    int          lane;
    logic [31:0] data;

    while (intruder_on) begin
      repeat ($urandom_range(300, 60))
        @(negedge clk);
      if (!intruder_on)
        break;
      wait (!pause_requested);
      intruder_active = 1'b1;
      index = $urandom_range(255, 0);
      lane  = $urandom_range(lanes - 1, 0);
      expect_write(errtab_address(index), $urandom, 4'hF, SLVERR, "error table write during a frame");
      intruded.push_back(index);
      expect_write(context_address(lane, index), $urandom, 4'h1, SLVERR, "context write during a frame");
      axi_read(errtab_address(index), data, response);
      if (response != SLVERR)
        error($sformatf("error table read during a frame answered %s", response_name(response)));
      axi_read(context_address(lane, 511 - index), data, response);
      if (response != SLVERR)
        error($sformatf("context read during a frame answered %s", response_name(response)));
      intruder_active = 1'b0;
    end
  endtask

  task automatic run_tables();
    stream_from_case(0);
    prepare_stream();
    for (int f = 1; f < markers; f++)
      pause_at[f] = 1'b1;
    read_back_all = 1'b1;
    power_on(1'b0);
    start_up("start-up");
    intruder_on = 1'b1;
    fork
      intruder();
      begin
        stream_all();
        intruder_on = 1'b0;
      end
    join
    finish_stream(discards_before);
    if (rejects_count == 0)
      error("no table write was refused during a frame");
    note($sformatf("%0d table writes refused during frames", rejects_count));
  endtask

  // backpressure: bursty input and changing output ready
  task automatic run_backpressure();
    bit done;

    stream_from_case(0);
    prepare_stream();
    driver_mode = 1;
    power_on(1'b0);
    start_up("start-up");
    done = 1'b0;
    fork
      begin
        stream_all();
        done = 1'b1;
      end

      // Low ready from each closing marker until the next header is out, so
      // the trailer and header meet a full skid buffer.
      for (int f = 1; f < markers; f++) begin
        wait_for_driver(marker_position[f] + 1);
        ready_boundary = 25;
        while (monitor_frame < f || monitor_state == MON_HEADER)
          @(negedge clk);
        ready_boundary = -1;
      end

      // At 10% ready a chunk drains over about as many cycles as a lane
      // takes to fill a word, so lanes push words in cycles where the framer
      // takes one.
      while (!done) begin
        ready_mode = 1; ready_percent = 50; repeat (600) @(negedge clk);
        ready_mode = 1; ready_percent = 10; repeat (6000) @(negedge clk);
        if (!done) begin
          ready_mode = 2;
          repeat (4000) @(negedge clk);
          if (driver_index < driver_limit && !stream_frame[driver_index]) begin
            if (clu_ready)
              error("clu_ready still 1 after 4000 cycles of cod_ready at 0");
            if (cycle - last_accept < 200)
              error($sformatf("input taken %0d cycles before the end of 4000 cycles of cod_ready at 0",
                              cycle - last_accept));
          end
        end
        ready_mode = 1; ready_percent = 90; repeat (600) @(negedge clk);
        ready_mode = 3; repeat (400) @(negedge clk);
      end
    join
    ready_mode  = 1;
    ready_percent = 50;
    driver_mode = 0;
    finish_stream(discards_before);
  endtask

  // registers: map, responses, strobes, ordering, and a pause at the first
  // marker
  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] data;
    int          response;
    int          garbage;
    string       what;
    logic [15:0] unmapped [8];
    logic [15:0] read_only [10];
    int          lane;

    stream_from_case(0);
    prepare_stream();
    ready_delay_max = 3;
    power_on(1'b0);

    // during the initialization
    what = "during the initialization";
    expect_read(STATUS_ADDRESS, INIT_BUSY, OKAY, what);
    expect_read(CONTROL_ADDRESS, 32'h1, OKAY, what);
    expect_write(CONTROL_ADDRESS, 32'h0, 4'h0, OKAY, what);
    expect_read(CONTROL_ADDRESS, 32'h1, OKAY, {what, ", after a write without strobes"});
    expect_write(errtab_address(3), 32'h1234_5678, 4'hF, SLVERR, what);
    expect_read(errtab_address(3), 32'h0, SLVERR, what);
    expect_write(context_address(0, 7), 32'h55, 4'h1, SLVERR, what);
    expect_read(context_address(lanes - 1, 7), 32'h0, SLVERR, what);
    expect_write(CONTROL_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY, {what, ", pause released"});
    expect_read(CONTROL_ADDRESS, 32'h0, OKAY, what);
    expect_read(STATUS_ADDRESS, INIT_BUSY, OKAY, {what, ", pause released"});
    expect_read(REJECTS_ADDRESS, 32'h2, OKAY, what);
    do
      read_register(STATUS_ADDRESS, status);
    while (status[1] && cycle < init_until + 200);
    repeat (4)
      @(negedge clk);
    read_register(STATUS_ADDRESS, status);
    if (status != DISCARDING)
      error($sformatf("after the initialization with the pause released: STATUS %08h, expected %08h", status,
                      DISCARDING));

    // discarded clusters before the first marker
    garbage = 24;
    for (int i = stream_length - 1; i >= 0; i--) begin
      stream_frame[i + garbage] = stream_frame[i];
      stream_data[i + garbage]  = stream_data[i];
    end
    for (int i = 0; i < garbage; i++) begin
      stream_frame[i] = 1'b0;
      stream_data[i]  = {16'($urandom), $urandom, $urandom};
    end
    stream_length += garbage;
    prepare_stream();
    restart_driver();
    wait_for_driver(marker_position[0]);
    repeat (20)
      @(negedge clk);
    expect_read(DISCARDED_ADDRESS, 32'(garbage), OKAY, "discards");
    expect_read(CLUSTERS_ADDRESS, 32'h0, OKAY, "discards");
    expect_read(WORDS_ADDRESS, 32'h0, OKAY, "discards");
    expect_read(FRAMES_ADDRESS, 32'h0, OKAY, "discards");
    if (words_seen != 0)
      error("output words while discarding");

    // register map
    what = "register map";
    expect_read(ID_ADDRESS, ID_VALUE, OKAY, what);
    expect_read(16'h0001, ID_VALUE, OKAY, {what, ", unaligned"});
    expect_read(16'h0003, ID_VALUE, OKAY, {what, ", unaligned"});
    expect_read(16'h000E, 32'(lanes), OKAY, {what, ", unaligned"});
    expect_read(LANES_ADDRESS, 32'(case_lanes), OKAY, what);
    read_only = '{ID_ADDRESS, STATUS_ADDRESS, LANES_ADDRESS, FRAMES_ADDRESS, CLUSTERS_ADDRESS, DISCARDED_ADDRESS,
                  WORDS_ADDRESS, STALLS_ADDRESS, LOADS_ADDRESS, REJECTS_ADDRESS};
    foreach (read_only[i])
      expect_write(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR, {what, ", read-only register"});
    expect_read(ID_ADDRESS, ID_VALUE, OKAY, {what, ", after writes"});
    expect_read(LANES_ADDRESS, 32'(lanes), OKAY, {what, ", after writes"});
    expect_read(DISCARDED_ADDRESS, 32'(garbage), OKAY, {what, ", after writes"});
    expect_read(LOADS_ADDRESS, 32'h0, OKAY, {what, ", after writes"});
    expect_read(REJECTS_ADDRESS, 32'h2, OKAY, {what, ", after writes"});
    unmapped = '{16'h002C, 16'h0030, 16'h0FFC, 16'h1400, 16'h1FFC, 16'(32'h2000 + 'h800 * lanes), 16'h8000,
                 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, DECERR, {what, ", unmapped"});
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR, {what, ", unmapped"});
    end
    expect_read(REJECTS_ADDRESS, 32'h2, OKAY, {what, ", after unmapped writes"});

    // write channel order, and a read beside a write
    what = "write channels";
    axi_write(CONTROL_ADDRESS, 32'h0, 4'h1, response, 1'b0, 3);
    if (response != OKAY)
      error($sformatf("%s: address first answered %s", what, response_name(response)));
    axi_write(CONTROL_ADDRESS, 32'h0, 4'h1, response, 1'b0, -3);
    if (response != OKAY)
      error($sformatf("%s: data first answered %s", what, response_name(response)));
    read_beside_write();
    expect_read(CONTROL_ADDRESS, 32'h0, OKAY, what);

    // pause taken at once while discarding, the first marker held behind it
    what = "first marker";
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, OKAY, what);
    expect_read(STATUS_ADDRESS, PAUSED, OKAY, {what, ", pause while discarding"});
    paused_known = 1'b1;
    driver_gate  = 1;
    poll_status(PAUSED, PAUSED, 4 * INIT_CYCLES, what, status);
    paused_known = 1'b1;
    if (status != PAUSED)
      error($sformatf("%s: STATUS %08h, expected %08h", what, status, PAUSED));
    if (words_seen != 0)
      error("output words before the first frame opens");

    // tables while paused
    what = "tables while paused";
    clear_context_model();
    load_error_table();
    for (int i = 0; i < 256; i++)
      read_back_errtab(i, what);
    expect_write(errtab_address(5), 32'hAABB_CCDD, 4'b0101, OKAY, {what, ", strobes 0101"});
    read_back_errtab(5, {what, ", strobes 0101"});
    expect_write(errtab_address(5), 32'h1122_3344, 4'b1010, OKAY, {what, ", strobes 1010"});
    read_back_errtab(5, {what, ", strobes 1010"});
    expect_write(errtab_address(5), errtab_file[5], 4'hF, OKAY, what);
    expect_write(errtab_address(255), 32'hFFFF_FFFF, 4'h0, OKAY, {what, ", no strobes"});
    read_back_errtab(255, {what, ", no strobes"});
    for (lane = 0; lane < lanes; lane++) begin
      read_back_context(lane, 0, what);
      read_back_context(lane, 511, what);
      expect_write(context_address(lane, 37 * lane + 5), 32'hFFFF_FF5A, 4'h1, OKAY, what);
      expect_write(context_address(lane, 37 * lane + 5), 32'h0000_00C3, 4'hE, OKAY, {what, ", strobe 0 clear"});
      read_back_context(lane, 37 * lane + 5, what);
      expect_write(context_address(lane, 37 * lane + 5), 32'h0, 4'h1, OKAY, what);
      read_back_context(lane, 37 * lane + 5, what);
    end
    extra_loads = loads_count - 256;
    expect_read(LOADS_ADDRESS, 32'(loads_count), OKAY, what);
    expect_read(REJECTS_ADDRESS, 32'h2, OKAY, what);
    expect_write(CONTROL_ADDRESS, 32'h0, 4'h1, OKAY, {what, ", release"});
    expect_write(errtab_address(9), 32'h0, 4'hF, SLVERR, "error table write after the release");
    read_register(STATUS_ADDRESS, status);
    if ((status & ~INIT_BUSY) != FRAME_OPEN)
      error($sformatf("after the release: STATUS %08h, expected %08h with any INIT_BUSY", status, FRAME_OPEN));

    ready_delay_max = 0;
    check_discards  = 1'b0;
    stream_all();
    finish_stream(garbage);
  endtask

  // Offers a read and a write in the same cycle; the read goes first.
  task automatic read_beside_write();
    int waited;

    axi_claim(1'b0);
    axi_araddr  = ID_ADDRESS;
    axi_awaddr  = CONTROL_ADDRESS;
    axi_wdata   = 32'h0;
    axi_wstrb   = 4'h1;
    axi_arvalid = 1'b1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    waited      = 0;
    while (!axi_arready && !axi_awready && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (!axi_arready) begin
      error("read and write together: the read was not taken first");
      axi_drop();
      return;
    end
    read_open = 1'b1;
    axi_tick();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    waited      = 0;
    while (!axi_rvalid && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (axi_rresp != 2'b00 || axi_rdata != ID_VALUE)
      error($sformatf("read beside a write: %s with %08h", response_name(int'(axi_rresp)), axi_rdata));
    axi_tick();
    axi_rready = 1'b0;
    read_open  = 1'b0;
    waited     = 0;
    while (!axi_awready && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    write_open = 1'b1;
    axi_tick();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    waited      = 0;
    while (!axi_bvalid && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (axi_bresp != 2'b00)
      error($sformatf("write after a read: %s", response_name(int'(axi_bresp))));
    axi_tick();
    axi_bready = 1'b0;
    write_open = 1'b0;
    axi_busy   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets during a transfer
  // ---------------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI  = 1;
  localparam int RESET_BOTH = 2;

  // Clock cycles from the address edge to the response edge of a write.
  int transfer_cycles = 0;

  task automatic measure_transfer(input logic [15:0] address, input logic [31:0] value);
    int          response;
    int unsigned taken;

    axi_write(address, value, 4'hF, response);
    taken           = handshake_cycle;
    transfer_cycles = int'(cycle - taken);
    note($sformatf("a write to %04h takes %0d clk cycles from its address to its response", address,
                   transfer_cycles));
  endtask

  // A transfer is started and the reset asserted `offset` clk cycles after
  // the edge that takes its address (-1: on that edge). Afterwards the
  // register port must take an address in the first cycles after the release.
  task automatic reset_during_transfer(input int kind, input int offset, input bit write,
                                       input logic [15:0] address, input logic [31:0] value, output int response,
                                       output logic [31:0] data, input logic [15:0] read_address = ID_ADDRESS);
    int unsigned release_edge;

    response = NO_REPLY;
    data     = '0;
    fork
      begin
        if (write)
          axi_write(address, value, 4'hF, response);
        else
          axi_read(read_address, data, response);
      end
      begin
        @(address_taken);
        if (offset >= 0)
          repeat (offset + 1)
            @(negedge clk);
        case (kind)
          RESET_CORE: begin
            core_reset_pulse();
            release_edge = cycle + 1;
          end
          RESET_AXI: begin
            if (axi_clk !== 1'b0)
              axi_tick();
            axi_reset_pulse();
            release_edge = cycle + 1;
            axi_tick();
          end
          default: begin
            fork
              core_reset_pulse();
              begin
                if (axi_clk !== 1'b0)
                  axi_tick();
                axi_reset_pulse();
              end
            join
            release_edge = cycle + 1;
            axi_tick();
          end
        endcase
        if (axi_clk !== 1'b0)
          axi_tick();
        if (axi_busy) begin
          wait (!axi_busy);
          release_edge = cycle + 1;
        end
        access_after_release(release_edge, kind == RESET_CORE ? CORE_LATENCY : AXI_LATENCY,
                             $sformatf("reset %0d cycles after the address", offset));
      end
    join
  endtask

  // reset_core: rst_n alone in mid-traffic, at every cycle of a transfer,
  // then the case again
  task automatic run_reset_core();
    int          response;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          index;

    stream_from_case(0);
    prepare_stream();
    power_on(1'b0);
    start_up("start-up");

    // mid-traffic, with a read in flight
    driver_gate = MAX_FRAMES;
    wait_for_driver(stream_length / 2);
    while (words_seen < 8)
      @(negedge clk);
    reset_during_transfer(RESET_CORE, 0, 1'b0, ID_ADDRESS, 32'h0, response, data);
    note($sformatf("read in flight during rst_n: %s", response_name(response)));
    if (response == OKAY ? data != ID_VALUE : response != SLVERR)
      error($sformatf("read in flight during rst_n answered %s with %08h", response_name(response), data));
    restart_driver();
    expect_read(STATUS_ADDRESS, INIT_BUSY, OKAY, "after rst_n");
    expect_read(CONTROL_ADDRESS, 32'h1, OKAY, "after rst_n");
    check_counters_zero("after rst_n");
    expect_write(errtab_address(1), 32'h0, 4'hF, SLVERR, "table write during the initialization");
    expect_read(REJECTS_ADDRESS, 32'h1, OKAY, "after rst_n");
    poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, "after rst_n", status);
    for (int i = 0; i < 16; i++)
      read_back_errtab(i * 17, "error table kept through rst_n");

    // every cycle of a transfer, with a table write in flight while paused
    measure_transfer(CONTROL_ADDRESS, 32'h1);
    for (int offset = -1; offset <= transfer_cycles + 1; offset++) begin
      index     = 100 + offset;
      old_value = model_errtab[index];
      new_value = ~old_value ^ offset;
      reset_during_transfer(RESET_CORE, offset, offset % 2 == 0, errtab_address(index), new_value, response, data);
      note($sformatf("rst_n %0d cycles after the address of a %s: %s", offset,
                     access_name(offset % 2 == 0, 1'b1), response_name(response)));
      if (offset % 2 != 0 && (response == OKAY ? data != ID_VALUE : response != SLVERR))
        error($sformatf("offset %0d: read in flight answered %s with %08h", offset, response_name(response), data));
      if (offset % 2 == 0 && response != OKAY && response != SLVERR)
        error($sformatf("offset %0d: write in flight answered %s", offset, response_name(response)));
      poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, $sformatf("offset %0d", offset), status);
      if (offset % 2 == 0) begin
        read_register(errtab_address(index), data);
        if (data != old_value && data != new_value)
          error($sformatf("offset %0d: error table entry %0d holds %08h, neither %08h nor %08h", offset, index,
                          data, old_value, new_value));
        model_errtab[index] = data;
      end
    end

    // a read response that waits for axi_rready through rst_n
    read_held_through_core_reset();
    poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, "after a held read", status);

    // an address offered in every axi_clk cycle as rst_n falls, at both phases
    addresses_through_core_reset();

    // the case again
    note("case again after the resets");
    stream_from_case(0);
    prepare_stream();
    core_reset_pulse_at_negedge();
    start_up("restart");
    stream_all();
    finish_stream(discards_before);
  endtask

  // The core answers a read of ID, and the master holds axi_rready low while
  // rst_n passes. The response was given before the reset, so it must stay
  // OKAY with the ID until the transfer.
  task automatic read_held_through_core_reset();
    int waited;

    axi_claim(1'b0);
    axi_araddr  = ID_ADDRESS;
    axi_arvalid = 1'b1;
    waited      = 0;
    while (!axi_arready && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (!axi_arready) begin
      error("held read: address not taken");
      axi_drop();
      return;
    end
    read_open = 1'b1;
    axi_tick();
    axi_arvalid = 1'b0;
    waited      = 0;
    while (!axi_rvalid && waited < AXI_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (!axi_rvalid || axi_rresp != 2'b00 || axi_rdata != ID_VALUE) begin
      error($sformatf("held read: rvalid %0b, %s with %08h before the reset", axi_rvalid,
                      response_name(int'(axi_rresp)), axi_rdata));
      axi_drop();
      return;
    end

    fork
      core_reset_pulse();
      repeat (CORE_RESET_CYCLES + 8)
        axi_tick();
    join
    if (!axi_rvalid || axi_rresp != 2'b00 || axi_rdata != ID_VALUE)
      error($sformatf("held read: rvalid %0b, %s with %08h after rst_n", axi_rvalid, response_name(int'(axi_rresp)),
                      axi_rdata));
    axi_rready = 1'b1;
    axi_tick();
    axi_rready = 1'b0;
    read_open  = 1'b0;
    axi_busy   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Addresses offered through rst_n
  // ---------------------------------------------------------------------------

  // Accesses that the master has finished, with the clk edges (values of
  // cycle) of their address and response transfers
  bit          offer_stop        = 1'b0;
  int unsigned offer_last_taken  = 0;
  event        offer_taken;
  bit          offer_write    [$];
  int unsigned offer_address  [$];
  int unsigned offer_response [$];
  int          offer_code     [$];
  logic [31:0] offer_data     [$];

  // Keeps an address offered in every axi_clk cycle, a read of ID and a
  // write of CONTROL by turns, and takes every response at once. Each new
  // address is offered after the previous one is taken, while its access is
  // still in progress.
  task automatic offer_addresses();
    bit          write;
    bit          taken;
    bit          answered;
    bit          pending_write;
    int unsigned pending_edge;
    int          waited;

    axi_claim(1'b0);
    write      = 1'b0;
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    present_offer(write);
    waited = 0;
    forever begin
      taken    = (axi_arvalid && axi_arready) || (axi_awvalid && axi_awready);
      answered = (axi_rvalid && axi_rready) || (axi_bvalid && axi_bready);
      if (taken) begin
        pending_write    = axi_awvalid && axi_awready;
        pending_edge     = cycle + 1;
        handshake_cycle  = cycle + 1;
        offer_last_taken = cycle + 1;
        read_open        = read_open || !pending_write;
        write_open       = write_open || pending_write;
        -> offer_taken;
      end
      if (answered) begin
        offer_write.push_back(pending_write);
        offer_address.push_back(pending_edge);
        offer_response.push_back(cycle + 1);
        offer_code.push_back(axi_rvalid ? int'(axi_rresp) : int'(axi_bresp));
        offer_data.push_back(axi_rvalid ? axi_rdata : 32'h0);
      end
      if (taken || answered)
        waited = 0;
      else if (waited++ == AXI_TIMEOUT) begin
        error($sformatf("addresses offered through rst_n: nothing taken or answered for %0d axi_clk cycles",
                        AXI_TIMEOUT));
        break;
      end
      if (offer_stop && !axi_arvalid && !axi_awvalid && !read_open && !write_open)
        break;

      axi_tick();
      if (answered) begin
        read_open  = 1'b0;
        write_open = 1'b0;
      end
      if (taken) begin
        write = !write;
        if (offer_stop) begin
          axi_arvalid = 1'b0;
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
        end else begin
          present_offer(write);
        end
      end
      last_progress = cycle;
    end
    axi_drop();
  endtask

  task automatic present_offer(input bit write);
    axi_arvalid = !write;
    axi_araddr  = ID_ADDRESS;
    axi_awvalid = write;
    axi_wvalid  = write;
    axi_awaddr  = CONTROL_ADDRESS;
    axi_wdata   = 32'h1;
    axi_wstrb   = 4'h1;
  endtask

  // Judges the finished accesses against a fall of rst_n in clk cycle fall,
  // so that edge k of the reset is cycle fall + k. An access in flight at
  // edge 1 may end with SLVERR, every other one is served normally. Returns
  // the latest address edge up to the release and the earliest after it.
  task automatic judge_offers(input bit in_trial, input int unsigned fall, input bit aligned, output int latest,
                              output int earliest, output bit idle_seen, inout int okay, inout int slverr);
    int    taken;
    int    answered;
    bit    in_flight;
    string what;

    latest    = -1000;
    earliest  = 1000;
    idle_seen = 1'b0;
    while (offer_write.size() > 0) begin
      taken     = int'(offer_address[0] - fall);
      answered  = int'(offer_response[0] - fall);
      in_flight = in_trial && taken <= 3 && answered >= 1;
      what      = offer_write[0] ? "write of CONTROL" : "read of ID";
      if (in_trial)
        what = $sformatf("%s taken at clk edge %0d of rst_n", what, taken);
      if (in_trial && taken <= CORE_RESET_CYCLES && taken > latest)
        latest = taken;
      if (in_trial && taken > CORE_RESET_CYCLES && taken < earliest)
        earliest = taken;

      // slave idle, an address waiting, at the first axi_clk edge after edge 1
      if (in_trial && answered == (aligned ? 1 : 0))
        idle_seen = 1'b1;

      if (in_flight && offer_code[0] == SLVERR) begin
        slverr++;
        if (offer_data[0] != 32'h0)
          error($sformatf("%s: SLVERR with data %08h", what, offer_data[0]));
      end else if (offer_code[0] != OKAY || (!offer_write[0] && offer_data[0] != ID_VALUE)) begin
        error($sformatf("%s: answered %s with %08h%s", what, response_name(offer_code[0]), offer_data[0],
                        in_flight ? "" : ", expected OKAY"));
      end else if (in_flight) begin
        okay++;
      end
      void'(offer_write.pop_front());
      void'(offer_address.pop_front());
      void'(offer_response.pop_front());
      void'(offer_code.pop_front());
      void'(offer_data.pop_front());
    end
  endtask

  // rst_n at its minimum length, falling at every clk cycle of the access
  // sequence, so that edge 1 meets each step of the slave at both phases of
  // axi_clk. No address may be taken after edge 3, and the first address
  // after the release must be served normally.
  task automatic addresses_through_core_reset();
    int unsigned previous;
    int unsigned fall;
    int unsigned started;
    int          longest;
    int          latest;
    int          earliest;
    bit          aligned;
    bit          idle_seen;
    bit          done;
    int          trials        [2];
    int          latest_all    [2];
    int          earliest_low  [2];
    int          earliest_high [2];
    int          idle_count    [2];
    int          last_count    [2];
    int          okay          [2];
    int          slverr        [2];
    string       phase_name    [2];

    phase_name[0] = "edge 1 between axi_clk edges";
    phase_name[1] = "edge 1 on an axi_clk edge";
    for (int p = 0; p < 2; p++) begin
      trials[p]        = 0;
      latest_all[p]    = -1000;
      earliest_low[p]  = 1000;
      earliest_high[p] = -1000;
      idle_count[p]    = 0;
      last_count[p]    = 0;
      okay[p]          = 0;
      slverr[p]        = 0;
    end
    offer_stop = 1'b0;

    fork
      offer_addresses();
      begin
        // access period with no reset
        @(offer_taken);
        previous = offer_last_taken;
        longest  = 0;
        repeat (6) begin
          @(offer_taken);
          if (int'(offer_last_taken - previous) > longest)
            longest = int'(offer_last_taken - previous);
          previous = offer_last_taken;
        end
        judge_offers(1'b0, 0, 1'b0, latest, earliest, idle_seen, okay[0], slverr[0]);
        note($sformatf("addresses offered in every axi_clk cycle: one taken every %0d clk cycles at most",
                       longest));

        // fall of rst_n 0 to longest + 1 clk cycles after an address
        for (int delay = 0; delay <= longest + 1; delay++) begin
          @(offer_taken);
          repeat (delay)
            @(negedge clk);
          aligned = (axi_clk == 1'b0);
          fall    = cycle;
          core_reset_pulse();

          started = cycle;
          done    = 1'b0;
          while (!done) begin
            foreach (offer_address[i])
              if (offer_address[i] > fall + CORE_RESET_CYCLES)
                done = 1'b1;
            if (!done && cycle - started > 2 * AXI_TIMEOUT) begin
              error($sformatf("rst_n %0d cycles after an address: no access served after the release", delay));
              done = 1'b1;
            end
            if (!done)
              @(negedge clk);
          end

          judge_offers(1'b1, fall, aligned, latest, earliest, idle_seen, okay[aligned], slverr[aligned]);
          trials[aligned]++;
          if (latest > latest_all[aligned])
            latest_all[aligned] = latest;
          if (latest == (aligned ? 3 : 2))
            last_count[aligned]++;
          if (idle_seen)
            idle_count[aligned]++;
          if (earliest < earliest_low[aligned])
            earliest_low[aligned] = earliest;
          if (earliest > earliest_high[aligned])
            earliest_high[aligned] = earliest;
          if (earliest - (CORE_RESET_CYCLES + 1) > CORE_LATENCY)
            error($sformatf("rst_n %0d cycles after an address: first address after the release at edge %0d",
                            delay, earliest));
        end
        offer_stop = 1'b1;
      end
    join
    judge_offers(1'b0, 0, 1'b0, latest, earliest, idle_seen, okay[0], slverr[0]);

    // Each phase must have reached the last edge that may take an address,
    // and the first blocked axi_clk edge with the slave idle.
    for (int p = 1; p >= 0; p--) begin
      note($sformatf("%s, falls: %0d; addresses taken up to edge %0d, first after the release at edges %0d to %0d",
                     phase_name[p], trials[p], latest_all[p], earliest_low[p], earliest_high[p]));
      note($sformatf("%s: falls with an address taken at edge %0d: %0d; with the slave idle there: %0d; in flight OKAY %0d, SLVERR %0d",
                     phase_name[p], p != 0 ? 3 : 2, last_count[p], idle_count[p], okay[p], slverr[p]));
      if (last_count[p] == 0 || idle_count[p] == 0)
        error($sformatf("%s: the falls of rst_n missed edge %0d with an address taken or with the slave idle",
                        phase_name[p], p != 0 ? 3 : 2));
    end
  endtask

  task automatic core_reset_pulse_at_negedge();
    @(negedge clk);
    core_reset_pulse();
  endtask

  // reset_axi: axi_rst_n alone while the case runs, which must code on
  task automatic run_reset_axi();
    int          response;
    logic [31:0] data;
    bit          done;
    int          offset;

    stream_from_case(0);
    prepare_stream();
    power_on(1'b0);
    start_up_paused("start-up");
    paused_axi_resets();
    expect_write(CONTROL_ADDRESS, 32'h0, 4'h1, OKAY, "start-up, release");
    done = 1'b0;
    fork
      begin
        stream_all();
        done = 1'b1;
      end
      begin
        while (words_seen < 8)
          @(negedge clk);
        measure_transfer(CONTROL_ADDRESS, 32'h0);
        for (offset = -1; offset <= transfer_cycles / 2 + 1 && !done; offset++) begin
          reset_during_transfer(RESET_AXI, offset < 0 ? -1 : 2 * offset, offset % 2 == 0, CONTROL_ADDRESS, 32'h0,
                                response, data);
          note($sformatf("axi_rst_n %0d cycles after the address of a %s: %s", offset < 0 ? -1 : 2 * offset,
                         access_name(offset % 2 == 0, 1'b0), response_name(response)));
          if (response != ABANDONED && response != OKAY)
            error($sformatf("axi_rst_n at offset %0d: access in flight answered %s", offset,
                            response_name(response)));
          expect_read(CONTROL_ADDRESS, 32'h0, OKAY, "CONTROL after axi_rst_n");
          repeat ($urandom_range(60, 10))
            @(negedge clk);
        end
        if (offset <= transfer_cycles / 2 + 1)
          error("the stream ended before every axi_rst_n offset was tried");
      end
    join
    finish_stream(discards_before);
  endtask

  // While paused, axi_rst_n at every cycle of an error table write or a
  // context read. A write lands once or not at all, which LOADS and the entry
  // must agree on.
  task automatic paused_axi_resets();
    int          response;
    logic [31:0] data;
    logic [31:0] loads_before;
    logic [31:0] loads_after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          base;
    int          index;
    int          lane;
    bit          write;
    string       kind;

    base = loads_count;
    measure_transfer(errtab_address(50), model_errtab[50]);
    for (int offset = -1; offset <= transfer_cycles + 1; offset++) begin
      write     = offset % 2 == 0;
      index     = 60 + offset;
      lane      = (offset + 1) % lanes;
      old_value = model_errtab[index];
      new_value = ~old_value;
      read_register(LOADS_ADDRESS, loads_before);
      reset_during_transfer(RESET_AXI, offset, write, errtab_address(index), new_value, response, data,
                            context_address(lane, index));
      kind = write ? "table write" : "context read";
      note($sformatf("axi_rst_n %0d cycles after the address of a paused %s: %s", offset, kind,
                     response_name(response)));
      read_register(LOADS_ADDRESS, loads_after);
      if (write) begin
        read_register(errtab_address(index), data);
        if (loads_after - loads_before > 1)
          error($sformatf("axi_rst_n at offset %0d: LOADS grew by %0d for one write", offset, loads_after - loads_before));
        else if (data != (loads_after == loads_before ? old_value : new_value))
          error($sformatf("axi_rst_n at offset %0d: entry %0d holds %08h with LOADS grown by %0d", offset, index,
                          data, loads_after - loads_before));
        if (response == OKAY && loads_after == loads_before)
          error($sformatf("axi_rst_n at offset %0d: write answered OKAY but not counted in LOADS", offset));
        model_errtab[index] = data;
        expect_write(errtab_address(index), old_value, 4'hF, OKAY, "entry restored loads_after axi_rst_n");
      end else begin
        if (loads_after != loads_before)
          error($sformatf("axi_rst_n at offset %0d: LOADS grew by %0d for a read", offset, loads_after - loads_before));
        if (response == OKAY && data != {24'h0, model_context[lane][index]})
          error($sformatf("axi_rst_n at offset %0d: context read returned %08h", offset, data));
      end
    end
    read_register(LOADS_ADDRESS, loads_after);
    loads_count = loads_after;
    extra_loads = loads_count - base;
  endtask

  // reset_both: random start, both resets mid-traffic and at every cycle of
  // a transfer, then the case again
  task automatic run_reset_both();
    int          response;
    logic [31:0] data;
    logic [31:0] status;

    stream_from_case(0);
    prepare_stream();
    power_on(1'b1);
    start_up("random start");

    driver_gate = MAX_FRAMES;
    wait_for_driver(stream_length / 3);
    while (words_seen < 4)
      @(negedge clk);
    reset_during_transfer(RESET_BOTH, 1, 1'b0, ID_ADDRESS, 32'h0, response, data);
    restart_driver();
    poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, "after both resets", status);
    check_counters_zero("after both resets");

    measure_transfer(CONTROL_ADDRESS, 32'h1);
    for (int offset = -1; offset <= transfer_cycles + 1; offset++) begin
      reset_during_transfer(RESET_BOTH, offset, offset % 2 == 0, errtab_address(200), $urandom, response, data);
      note($sformatf("both resets %0d cycles after the address of a %s: %s", offset,
                     access_name(offset % 2 == 0, 1'b1), response_name(response)));
      if (response != ABANDONED && response != OKAY && response != SLVERR)
        error($sformatf("both resets at offset %0d: access in flight answered %s", offset,
                        response_name(response)));
      poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, $sformatf("both resets at offset %0d", offset), status);
    end

    note("case again after the resets");
    stream_from_case(0);
    prepare_stream();
    core_reset_pulse_at_negedge();
    start_up("restart");
    stream_all();
    finish_stream(discards_before);
  endtask

  // ---------------------------------------------------------------------------
  // Loaded contexts at the last state
  // ---------------------------------------------------------------------------

  // state_limit: CONTEXT[0][0] loaded with pStateIdx 63 before each frame,
  // valMPS 0 in frame 0 (an LPS) and 1 in frame 1 (an MPS), against the
  // model's payload
  task automatic run_state_limit();
    for (int f = 1; f < markers; f++)
      pause_at[f] = 1'b1;
    plain_run();
  endtask

  // ---------------------------------------------------------------------------
  // Valids dropped in the master's reset
  // ---------------------------------------------------------------------------

  localparam int DROP_EARLY = 0;
  localparam int DROP_READY = 1;

  // An access is offered to the idle slave, and the master enters its reset
  // and drops the valids either after the first edge that samples them
  // (early) or in the first cycle in which the slave's ready is high. No edge
  // then sees a valid with its ready, so the access is never taken and must
  // have no effect and no response.
  task automatic dropped_access(input bit write, input int drop, input logic [15:0] address,
                                input logic [31:0] value, input string what);
    logic [31:0] entry_before;
    logic [31:0] entry_after;
    logic [31:0] loads_before;
    logic [31:0] loads_after;
    string       readies;
    bit          ready;
    int          reset_tick;
    int unsigned release_edge;

    read_register(address, entry_before);
    read_register(LOADS_ADDRESS, loads_before);

    // tick n comes before edge an, and a0 is the first edge that samples the valids
    axi_claim(1'b0);
    repeat (4)
      axi_tick();
    if (write) begin
      axi_awaddr  = address;
      axi_wdata   = value;
      axi_wstrb   = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end else begin
      axi_araddr  = address;
      axi_arvalid = 1'b1;
    end
    readies      = "";
    reset_tick   = -1;
    release_edge = 0;
    for (int n = 0; n < 40 && release_edge == 0; n++) begin
      ready = write ? (axi_awready || axi_wready) : axi_arready;
      if (n > 0)
        readies = {readies, $sformatf(" %0b", ready)};
      if (reset_tick < 0 && (drop == DROP_EARLY ? n == 1 : ready)) begin
        reset_tick  = n;
        axi_rst_n   = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
      end
      if (reset_tick >= 0 && n == reset_tick + AXI_RESET_CYCLES) begin
        axi_rst_n    = 1'b1;
        release_edge = cycle + 1;
      end
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready))
        error($sformatf("%s: the slave's ready meets its valid at edge a%0d, before the scenario's reset", what, n));
      if (axi_bvalid || axi_rvalid)
        error($sformatf("%s: a response after edge a%0d, for an access that no handshake took", what, n - 1));
      if (release_edge == 0)
        axi_tick();
    end
    if (reset_tick < 0) begin
      error($sformatf("%s: no ready within 40 axi_clk cycles", what));
      axi_rst_n = 1'b1;
      axi_tick();
      axi_drop();
      return;
    end
    note($sformatf("%s: axi_rst_n sampled low at a%0d to a%0d, readies after a0 to a%0d:%s", what, reset_tick,
                   reset_tick + AXI_RESET_CYCLES - 1, reset_tick + AXI_RESET_CYCLES - 1, readies));
    axi_tick();
    axi_drop();
    access_after_release(release_edge, AXI_LATENCY, what);

    read_register(address, entry_after);
    read_register(LOADS_ADDRESS, loads_after);
    if (entry_after != entry_before || loads_after != loads_before) begin
      error($sformatf("%s: entry %04h holds %08h and LOADS %0d, expected %08h and %0d unchanged", what, address,
                      entry_after, loads_after, entry_before, loads_before));
      if (entry_after != entry_before)
        expect_write(address, entry_before, 4'hF, OKAY, {what, ", entry restored"});
      read_register(LOADS_ADDRESS, loads_after);
      loads_count = int'(loads_after);
    end
  endtask

  // reset_axi_dropped: while paused, a table write and table reads whose
  // valids the master drops in its reset
  task automatic run_reset_axi_dropped();
    logic [31:0] entry;

    entry            = 32'h4004_0725;
    errtab_file[18]  = entry;
    power_on(1'b0);
    start_up_paused("start-up");
    expect_read(errtab_address(18), entry, OKAY, "start-up");
    expect_read(LOADS_ADDRESS, 32'd256, OKAY, "start-up");

    dropped_access(1'b1, DROP_EARLY, errtab_address(18), ~entry, "write dropped after a0");
    dropped_access(1'b1, DROP_READY, errtab_address(18), ~entry, "write dropped at its ready");
    dropped_access(1'b0, DROP_EARLY, errtab_address(18), 32'h0, "table read dropped after a0");
    dropped_access(1'b0, DROP_READY, errtab_address(18), 32'h0, "table read dropped at its ready");
    dropped_access(1'b0, DROP_EARLY, context_address(1, 18), 32'h0, "context read dropped after a0");
    dropped_access(1'b0, DROP_READY, context_address(1, 18), 32'h0, "context read dropped at its ready");

    expect_read(errtab_address(18), entry, OKAY, "end");
    expect_read(LOADS_ADDRESS, 32'(loads_count), OKAY, "end");
    expect_read(STATUS_ADDRESS, PAUSED, OKAY, "end");
    expect_read(CONTROL_ADDRESS, 32'h1, OKAY, "end");
  endtask

  // ---------------------------------------------------------------------------
  // Responses through rst_n
  // ---------------------------------------------------------------------------

  localparam int          TABLE_READ       = 0;
  localparam int          UNMAPPED_READ    = 1;
  localparam int          OPEN_FRAME_WRITE = 2;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h5008;

  // Edges of an address and of the first response after it, as values of cycle
  task automatic watch_response(output int unsigned taken, output int unsigned rise);
    @(address_taken);
    taken = handshake_cycle;
    rise  = 0;
    repeat (100) begin
      @(negedge clk);
      if (axi_rvalid || axi_bvalid) begin
        rise = cycle;
        return;
      end
    end
  endtask

  // One access with rst_n sampled low first at edge c + offset, c being the
  // edge of its address handshake. A response on edge 4 of the reset or later
  // must be SLVERR with data 0, and one before edge 4 the normal response.
  task automatic response_trial(input int kind, input int offset, output int response);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] entry;
    logic [15:0] address;
    string       reply;
    int unsigned taken;
    int unsigned rise;
    int          response_edge;
    int          expected;
    logic [31:0] expected_data;
    string       wanted;
    string       what;

    case (kind)
      TABLE_READ:    what = "table read while paused";
      UNMAPPED_READ: what = "unmapped read";
      default:       what = "table write in a frame";
    endcase
    what    = $sformatf("%s, rst_n low from c + %0d", what, offset);
    address = kind == TABLE_READ ? errtab_address(4) : kind == UNMAPPED_READ ? UNMAPPED_ADDRESS : errtab_address(42);
    entry   = model_errtab[42];

    if (kind == OPEN_FRAME_WRITE) begin
      expect_write(CONTROL_ADDRESS, 32'h0, 4'h1, OKAY, {what, ", release"});
      restart_driver();
      driver_gate = 1;
      poll_status(PAUSED | FRAME_OPEN, FRAME_OPEN, 4000, {what, ", waiting for the header"}, status);
    end

    fork
      reset_during_transfer(RESET_CORE, offset - 1, kind == OPEN_FRAME_WRITE, address, ~entry, response, data,
                            address);
      watch_response(taken, rise);
    join
    if (core_fall_cycle - taken != offset)
      error($sformatf("%s: rst_n first sampled low at c + %0d", what, int'(core_fall_cycle - taken)));
    if (rise == 0)
      error($sformatf("%s: no response valid within 100 cycles of the address", what));

    // The response falls on the clk edge at which axi_rvalid or axi_bvalid is
    // first seen 1, counted from the edge that first samples rst_n low as edge 1.
    response_edge = int'(rise) - int'(core_fall_cycle) + 1;

    // expected outcome
    case (kind)
      TABLE_READ:    expected = OKAY;
      UNMAPPED_READ: expected = DECERR;
      default:       expected = SLVERR;
    endcase
    expected_data = kind == TABLE_READ ? model_errtab[4] : 32'h0;
    if (response_edge >= 4) begin
      expected      = SLVERR;
      expected_data = 32'h0;
    end

    reply  = kind == OPEN_FRAME_WRITE ? response_name(response)
                                      : $sformatf("%s with %08h", response_name(response), data);
    wanted = kind == OPEN_FRAME_WRITE ? response_name(expected)
                                      : $sformatf("%s with %08h", response_name(expected), expected_data);
    if (response != expected || (kind != OPEN_FRAME_WRITE && data != expected_data))
      error($sformatf("%s: answered %s at c + %0d, edge %0d of the reset, expected %s", what, reply,
                      int'(rise - taken), response_edge, wanted));
    else
      note($sformatf("%s: %s at c + %0d, edge %0d of the reset", what, reply, int'(rise - taken),
                     response_edge));

    poll_status(32'hF, PAUSED, 4 * INIT_CYCLES, what, status);
    if (kind == OPEN_FRAME_WRITE)
      read_back_errtab(42, {what, ", entry after the reset"});
  endtask

  // reset_core_responses: rst_n at every clk edge from c + 2 to c + 12 of a
  // table read while paused, an unmapped read, and a table write in a frame
  task automatic run_reset_core_responses();
    int response;
    int failed;

    stream_length = 0;
    append_word(1'b1, 80'(32'h0000_0700));
    expect_frames = 0;
    prepare_stream();
    errtab_file[4] = 32'h081F_4004;
    power_on(1'b0);
    start_up_paused("start-up");
    read_back_errtab(4, "start-up");

    for (int kind = TABLE_READ; kind <= OPEN_FRAME_WRITE; kind++) begin
      failed = 0;
      for (int offset = 2; offset <= 12; offset++) begin
        response_trial(kind, offset, response);
        if (response == SLVERR)
          failed++;
      end
      note($sformatf("access kind %0d: SLVERR at %0d of 11 offsets", kind, failed));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic run_test(input string name);
    int frames_limit;

    test_name = name;
    case (test_name)
      "workload", "backpressure":                         case_name = "workload";
      "spacing":                                          case_name = "spacing";
      "contexts", "reset_axi":                            case_name = "contexts";
      "reference":                                        case_name = "reference";
      "markers":                                          case_name = "markers";
      "tables":                                           case_name = "tables";
      "state_limit":                                      case_name = "state_limit";
      "registers", "reset_core", "reset_both",
      "reset_axi_dropped", "reset_core_responses":        case_name = "basic";
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_folder));
    load_case(case_name);
    for (int i = 0; i < 256; i++)
      model_errtab[i] = errtab_file[i];
    clear_context_model();
    lanes = case_lanes;
    note($sformatf("case %s, %0d input words, %0d frames, %0d clusters, clock %0.2f ns", case_name, case_words,
                   case_frames, case_clusters, period_ns));

    frames_limit = 0;
    void'($value$plusargs("frames=%d", frames_limit));
    stream_from_case(frames_limit);
    prepare_stream();
    ready_mode = 0;

    case (test_name)
      "workload":             run_workload();
      "spacing":              run_spacing();
      "tables":               run_tables();
      "backpressure":         run_backpressure();
      "registers":            run_registers();
      "reset_core":           run_reset_core();
      "reset_axi":            run_reset_axi();
      "reset_both":           run_reset_both();
      "state_limit":          run_state_limit();
      "reset_axi_dropped":    run_reset_axi_dropped();
      "reset_core_responses": run_reset_core_responses();
      "markers": begin
        pause_at[2] = 1'b1;
        pause_at[4] = 1'b1;
        plain_run();
      end
      default:                plain_run();
    endcase
  endtask

  // A later test of the same run starts from both resets, as at power-up.
  task automatic next_test();
    axi_tick();
    axi_drop();
    driver_running  = 1'b0;
    driver_mode     = 0;
    ready_mode      = 0;
    ready_delay_max = 0;
    read_back_all   = 1'b0;
    check_discards  = 1'b1;
    axi_rst_n       = 1'b0;
  endtask

  // +test takes one test, or several separated by commas.
  initial begin : main
    int    seed;
    string tests;
    string names [$];
    int    start;

    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end

    foreach (names[i]) begin
      if (i > 0)
        next_test();
      run_test(names[i]);
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
