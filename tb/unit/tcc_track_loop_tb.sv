// ---------------------------------------------------------------------------
// tcc_track_loop_tb.sv    front end and track loop unit testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module tcc_track_loop_tb;

  localparam LANES        = 4;
  localparam RECORD_DEPTH = 4;
  localparam MAX_WORDS    = 4096;

  // ------------------------------------------------------------------------
  // Clock, reset and design
  // ------------------------------------------------------------------------

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6 clk = ~clk;

  wire          reset;
  reg           clu_valid = 1'b0;
  reg           clu_frame = 1'b0;
  reg  [79 : 0] clu_data = 80'd0;
  wire          clu_ready;
  wire          head_valid;
  wire          head_frame;
  wire [79 : 0] head_data;
  wire          head_issue;
  wire          head_consume;
  wire          frame_start;
  wire          loop_empty;
  reg           issue_enable = 1'b0;
  reg           input_enable = 1'b0;

  wire          record_valid;
  wire [ 1 : 0] record_lane;
  wire [ 1 : 0] rec_mode;
  wire [ 8 : 0] rec_track;
  wire [ 8 : 0] rec_row_symbol;
  wire          rec_region;
  wire [15 : 0] rec_pad_symbol;
  wire [15 : 0] rec_time_symbol;
  wire [11 : 0] rec_qtot;
  wire [ 9 : 0] rec_qmax;
  wire [ 3 : 0] rec_sigma_pad;
  wire [ 3 : 0] rec_sigma_time;
  reg  [LANES - 1 : 0] credit_return = '0;

  reg           table_enable = 1'b0;
  reg           table_write = 1'b0;
  reg  [ 7 : 0] table_index = 8'd0;
  reg  [31 : 0] table_write_data = 32'd0;
  wire [31 : 0] table_read_data;
  wire          cluster_event;
  wire          stall_event;

  tcc_reset_pipe #(.COPIES (1), .STAGES (2)) u_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  tcc_front_end u_front_end (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .clu_valid    (clu_valid),
    .clu_frame    (clu_frame),
    .clu_data     (clu_data),
    .clu_ready    (clu_ready),
    .input_enable (input_enable),
    .head_consume (head_consume),
    .head_discard (1'b0),
    .head_issue   (head_issue),
    .head_valid   (head_valid),
    .head_frame   (head_frame),
    .head_data    (head_data)
  );

  tcc_track_loop #(.LANES (LANES), .RECORD_DEPTH (RECORD_DEPTH)) u_loop (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .frame_start      (frame_start),
    .issue_enable     (issue_enable),
    .loop_empty       (loop_empty),
    .head_valid       (head_valid),
    .head_frame       (head_frame),
    .head_data        (head_data),
    .head_issue       (head_issue),
    .record_valid     (record_valid),
    .record_lane      (record_lane),
    .rec_mode         (rec_mode),
    .rec_track        (rec_track),
    .rec_row_symbol   (rec_row_symbol),
    .rec_region       (rec_region),
    .rec_pad_symbol   (rec_pad_symbol),
    .rec_time_symbol  (rec_time_symbol),
    .rec_qtot         (rec_qtot),
    .rec_qmax         (rec_qmax),
    .rec_sigma_pad    (rec_sigma_pad),
    .rec_sigma_time   (rec_sigma_time),
    .credit_return    (credit_return),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_mask       (4'hf),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .cluster_event    (cluster_event),
    .stall_event      (stall_event)
  );

  // Frame control stand-in: a marker is taken once the loop is empty
  assign head_consume = head_valid & head_frame & loop_empty;
  assign frame_start  = head_consume;

  // ------------------------------------------------------------------------
  // Stimulus store
  // ------------------------------------------------------------------------

  int          word_count = 0;
  bit          word_frame [MAX_WORDS];
  bit [79 : 0] word_data  [MAX_WORDS];
  int          word_gap   [MAX_WORDS];
  int          errors = 0;
  int unsigned seed = 32'h1234_5678;
  bit [31 : 0] error_table [256];

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic void add_marker(int number, int gap);
    word_frame[word_count] = 1'b1;
    word_data[word_count]  = {48'd0, 32'(number)};
    word_gap[word_count]   = gap;
    word_count++;
  endfunction

  function automatic void add_cluster(bit is_tagged, int track, int row, int pad, int time_value, int gap);
    bit [79 : 0] data;
    data[79]      = is_tagged;
    data[78 : 70] = 9'(track);
    data[69 : 62] = 8'(row);
    data[61 : 46] = 16'(pad);
    data[45 : 30] = 16'(time_value);
    data[29 : 18] = 12'(next_random());
    data[17 : 8]  = 10'(next_random());
    data[7 : 4]   = 4'(next_random());
    data[3 : 0]   = 4'(next_random());
    word_frame[word_count] = 1'b0;
    word_data[word_count]  = data;
    word_gap[word_count]   = gap;
    word_count++;
  endfunction

  // ------------------------------------------------------------------------
  // Reference of the coding rules
  // ------------------------------------------------------------------------

  typedef struct {
    int pos_pad;
    int pos_time;
    int slope_pad;
    int slope_time;
    int curv;
    int row;
    int hits;
  } track_state_t;

  track_state_t model_state [512];
  bit           model_flag  [512];
  bit           ref_valid;
  int           ref_row;
  int           ref_pad;
  int           ref_time;
  int           frame_clusters;

  function automatic int signed16(longint value);
    longint low = value & 64'hffff;
    return (low >= 32768) ? int'(low - 65536) : int'(low);
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic void model_frame();
    for (int t = 0; t < 512; t++) model_flag[t] = 1'b0;
    ref_valid      = 1'b0;
    frame_clusters = 0;
  endfunction

  // Returns the expected record {lane, mode, track, row symbol, region,
  // pad symbol, time symbol, qtot, qmax, sigma pad, sigma time}.
  function automatic bit [84 : 0] model_cluster(bit [79 : 0] data);
    bit          is_tagged = data[79];
    int          track = data[78 : 70];
    int          row = data[69 : 62];
    int          pad = data[61 : 46];
    int          time_value = data[45 : 30];
    int          mode;
    int          row_symbol;
    int          pad_symbol;
    int          time_symbol;
    int          lane = frame_clusters % LANES;

    frame_clusters++;
    if (!is_tagged) mode = 0;
    else if (!model_flag[track]) mode = 1;
    else mode = 2;
    if (is_tagged) model_flag[track] = 1'b1;

    if (mode != 2) begin
      bit usable = ref_valid && (ref_row == row);
      row_symbol  = ref_valid ? row - ref_row : row;
      pad_symbol  = signed16(pad - (usable ? ref_pad : 0));
      time_symbol = signed16(time_value - (usable ? ref_time : 0));
      ref_valid = 1'b1;
      ref_row   = row;
      ref_pad   = pad;
      ref_time  = time_value;
      if (mode == 1) begin
        model_state[track] = '{pad, time_value, 0, 0, 0, row, 1};
      end
    end else begin
      track_state_t s = model_state[track];
      int     d = row - s.row;
      longint dd = d * d;
      longint slope_term = (longint'(s.slope_pad) * d) >>> 4;
      longint curv_term = (longint'(s.curv) * dd) >>> 12;
      longint time_term = (longint'(s.slope_time) * d) >>> 4;
      int     pad_pred = int'((s.pos_pad + (slope_term & 16'hffff) + (curv_term & 16'hffff)) & 16'hffff);
      int     time_pred = int'((s.pos_time + (time_term & 16'hffff)) & 16'hffff);
      int     r_pad = signed16(pad - pad_pred);
      int     r_time = signed16(time_value - time_pred);
      int     magnitude = (s.slope_pad < 0) ? -s.slope_pad : s.slope_pad;
      int     limited = (magnitude > 32767) ? 32767 : magnitude;
      int     bucket = ((limited >> 9) > 15) ? 15 : (limited >> 9);
      bit [31 : 0] entry = error_table[(row >> 4) * 16 + bucket];
      int     q_pad = (r_pad * int'(entry[31 : 24]) + 128) >>> 8;
      int     q_time = (r_time * int'(entry[15 : 8]) + 128) >>> 8;
      int     rq_pad = signed16(q_pad * int'(entry[23 : 16]));
      int     rq_time = signed16(q_time * int'(entry[7 : 0]));
      int     gain = (s.hits < 4) ? 3 : 1;
      track_state_t n;
      n.pos_pad    = (pad_pred + rq_pad) & 16'hffff;
      n.pos_time   = (time_pred + rq_time) & 16'hffff;
      n.slope_pad  = saturate16(longint'(s.slope_pad) + longint'(rq_pad) * (1 << gain));
      n.slope_time = saturate16(longint'(s.slope_time) + longint'(rq_time) * (1 << gain));
      n.curv       = saturate16(longint'(s.curv) + rq_pad);
      n.row        = row;
      n.hits       = (s.hits >= 255) ? 255 : s.hits + 1;
      model_state[track] = n;
      row_symbol  = d;
      pad_symbol  = q_pad;
      time_symbol = q_time;
    end

    return {2'(lane), 2'(mode), 9'(track), 9'(row_symbol), 1'(row >> 7), 16'(pad_symbol), 16'(time_symbol),
            data[29 : 18], data[17 : 8], data[7 : 4], data[3 : 0]};
  endfunction

  // ------------------------------------------------------------------------
  // Record checker, sampled at the falling edge
  // ------------------------------------------------------------------------

  int          check_index = 0;
  int          records = 0;
  int          stalls = 0;
  int          cycle = 0;
  int          issue_cycle [MAX_WORDS];
  int          issue_count = 0;
  int          outstanding [LANES];
  int          mode_seen [3];
  bit          dump = 1'b0;

  int          head_cycle [MAX_WORDS];
  int          head_since = 0;
  bit          head_was_valid = 1'b0;
  bit          head_was_taken = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (head_valid && (!head_was_valid || head_was_taken)) head_since = cycle;
    head_was_valid = head_valid;
    head_was_taken = head_issue | head_consume;
    if (head_issue) begin
      issue_cycle[issue_count] = cycle;
      head_cycle[issue_count]  = head_since;
      issue_count++;
    end
    if (stall_event) stalls++;
    if (record_valid) begin
      bit [84 : 0] expected;
      bit [84 : 0] actual;
      while (check_index < word_count && word_frame[check_index]) begin
        model_frame();
        check_index++;
      end
      expected = model_cluster(word_data[check_index]);
      actual   = {record_lane, rec_mode, rec_track, rec_row_symbol, rec_region, rec_pad_symbol, rec_time_symbol,
                  rec_qtot, rec_qmax, rec_sigma_pad, rec_sigma_time};
      if (dump) $display("RECORD %h", actual);
      if (expected[82 : 81] == 2'd0) begin
        expected[80 : 72] = 9'd0;
        actual[80 : 72]   = 9'd0;
      end
      if (actual !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("record %0d (word %0d) mismatch: got %h expected %h", records, check_index, actual, expected);
        end
      end
      if (cycle - issue_cycle[records] != 8) begin
        errors++;
        $display("record %0d latency %0d cycles", records, cycle - issue_cycle[records]);
      end
      mode_seen[rec_mode]++;
      outstanding[record_lane]++;
      if (outstanding[record_lane] > RECORD_DEPTH) begin
        errors++;
        $display("lane %0d holds %0d records", record_lane, outstanding[record_lane]);
      end
      check_index++;
      records++;
    end
  end

  // Credits come back after a random delay
  int credit_rate = 2;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_return[lane] <= 1'b0;
      if (outstanding[lane] > 0 && (next_random() % 8) < credit_rate) begin
        credit_return[lane] <= 1'b1;
        outstanding[lane]--;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------------

  task automatic drive_words(int first, int last);
    for (int i = first; i < last; i++) begin
      repeat (word_gap[i]) @(negedge clk);
      clu_valid = 1'b1;
      clu_frame = word_frame[i];
      clu_data  = word_data[i];
      while (!clu_ready) @(negedge clk);
      @(negedge clk);
      clu_valid = 1'b0;
      clu_data  = 80'hx;
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet = (loop_empty && !head_valid) ? quiet + 1 : 0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  function automatic void add_track_run(int track, int count, int row, int spacing, int step_row);
    int pad = 16'h4000 + (next_random() % 4096);
    int time_value = 16'h2000 + (next_random() % 4096);
    for (int i = 0; i < count; i++) begin
      add_cluster(1'b1, track, row, pad, time_value, spacing - 1);
      row = (row + step_row) & 255;
      pad = (pad + 150 + (next_random() % 61) - 30 + i * 3) & 16'hffff;
      time_value = (time_value - 90 + (next_random() % 41) - 20) & 16'hffff;
    end
  endfunction

  int expected_stalls = 0;
  int minimum_gap = 0;
  int burst_start;
  int burst_issues;
  bit burst_go = 1'b0;
  bit burst_done = 1'b0;
  bit conflict;
  int spacing_start [14];

  initial begin : main
    int words_before;

    // Error table: every step from 1 to 255 appears, recip = round(256 / step)
    for (int i = 0; i < 256; i++) begin
      int step_pad;
      int step_time;
      int recip_pad;
      int recip_time;
      step_pad   = 1 + ((i * 37) % 255);
      step_time  = 1 + ((i * 53 + 11) % 255);
      recip_pad  = (512 + step_pad) / (2 * step_pad);
      recip_time = (512 + step_time) / (2 * step_time);
      if (recip_pad > 255) recip_pad = 255;
      if (recip_time > 255) recip_time = 255;
      if (i % 16 < 3) begin
        step_pad = 1 + (i % 3);
        recip_pad = (i % 3 == 0) ? 255 : 256 / step_pad;
      end
      error_table[i] = {8'(recip_pad), 8'(step_pad), 8'(recip_time), 8'(step_time)};
    end

    // R1: one track at every spacing from 1 to 13 cycles, each spacing in a
    // run of its own so that the issue gaps can be checked
    add_marker(0, 0);
    for (int spacing = 1; spacing <= 13; spacing++) begin
      spacing_start[spacing] = word_count;
      add_track_run(5 + spacing, 5, 20 + spacing, spacing, 1 + spacing % 3);
      add_cluster(1'b0, 0, 200, 0, 0, 30);
    end

    // Burst of untagged clusters while no credit comes back
    burst_start = word_count;
    for (int i = 0; i < 40; i++) begin
      add_cluster(1'b0, 0, 30 + i, 16'h2000 + i, 16'h3000 - i, 0);
    end

    // R10: alternating tracks, close together
    for (int i = 0; i < 12; i++) begin
      add_cluster(1'b1, (i % 2) ? 9 : 7, 60 + i, 16'h3000 + i * 140, 16'h1000 + i * 77, 0);
    end
    for (int i = 0; i < 12; i++) begin
      add_cluster(1'b1, (i % 3 == 0) ? 300 : ((i % 3 == 1) ? 301 : 302), 80 + i, 16'h5000 - i * 200, 16'h1800 + i * 30, i % 4);
    end

    // R5: U1 row 40, U2 row 41, U3 row 40, and the first untagged cluster
    // after a marker
    add_cluster(1'b0, 0, 40, 1000, 2000, 2);
    add_cluster(1'b0, 0, 41, 1100, 2100, 0);
    add_cluster(1'b0, 0, 40, 1200, 2200, 0);
    add_cluster(1'b0, 0, 40, 900, 2300, 5);
    add_marker(1, 3);
    add_cluster(1'b0, 0, 40, 1300, 2400, 0);
    add_cluster(1'b0, 0, 40, 1250, 2350, 0);

    // New frame: the same tracks start again as first clusters
    add_track_run(7, 6, 100, 2, 2);
    add_track_run(9, 6, 130, 12, 255);

    // Saturation, wrap and large residuals
    add_cluster(1'b1, 400, 10, 16'h0010, 16'hfff0, 0);
    for (int i = 0; i < 40; i++) begin
      add_cluster(1'b1, 400, 10 + (i * 37) % 240, (i * 8191) & 16'hffff, (i * 40503) & 16'hffff, 11);
    end

    // Hits beyond 255 on one track
    add_marker(2, 0);
    for (int i = 0; i < 270; i++) begin
      add_cluster(1'b1, 511, 128 + (i % 5), 16'h8000 + i * 17, 16'h0100 + i * 3, (i % 13 == 0) ? 2 : 0);
      if (i % 3 == 0) add_cluster(1'b0, 0, 128 + (i % 5), 16'h1000, 16'h2000, 0);
    end

    // Random traffic over a few tracks
    add_marker(3, 0);
    for (int i = 0; i < 600; i++) begin
      int kind;
      int track;
      kind  = next_random() % 10;
      track = next_random() % 6;
      add_cluster(kind != 0, track * 97, next_random() % 256, next_random(), next_random(),
                  (next_random() % 4 == 0) ? next_random() % 14 : 0);
    end

    // Stimulus listing for an outside reference (+dump)
    dump = $test$plusargs("dump");
    if (dump) begin
      for (int i = 0; i < 256; i++) $display("TABLE %h", error_table[i]);
      for (int i = 0; i < word_count; i++) $display("INPUT %0d %h", word_frame[i], word_data[i]);
    end

    // Reset, table load
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    for (int i = 0; i < 256; i++) begin
      table_enable     = 1'b1;
      table_write      = 1'b1;
      table_index      = 8'(i);
      table_write_data = error_table[i];
      @(negedge clk);
    end
    table_enable = 1'b0;
    table_write  = 1'b0;
    @(negedge clk);

    // Read one entry back through the register port
    table_enable = 1'b1;
    table_index  = 8'd77;
    @(negedge clk);
    table_enable = 1'b0;
    @(posedge clk);
    if (table_read_data !== error_table[77]) begin
      errors++;
      $display("table read back %h expected %h", table_read_data, error_table[77]);
    end
    @(negedge clk);

    input_enable = 1'b1;
    issue_enable = 1'b1;

    // Spacing runs. Each issue must come at the first cycle that the rule
    // allows after the cluster reached the head; the wait is a stall.
    credit_rate = 8;
    for (int spacing = 1; spacing <= 13; spacing++) begin
      int first_issue;
      int allowed;
      conflict = 1'b0;
      words_before = (spacing == 1) ? 0 : spacing_start[spacing];
      first_issue = issue_count;
      drive_words(words_before, spacing_start[spacing] + 6);
      wait_idle();
      for (int i = first_issue; i < first_issue + 5; i++) begin
        allowed = head_cycle[i];
        do begin
          conflict = 1'b0;
          for (int j = first_issue; j < i; j++) begin
            if ((allowed - issue_cycle[j] >= 1 && allowed - issue_cycle[j] <= 8) || allowed - issue_cycle[j] == 10) begin
              conflict = 1'b1;
            end
          end
          if (conflict) allowed++;
        end while (conflict);
        if (issue_cycle[i] != allowed) begin
          errors++;
          $display("spacing %0d: cluster %0d issued at %0d, allowed at %0d", spacing, i - first_issue,
                   issue_cycle[i] - head_cycle[i], allowed - head_cycle[i]);
        end
        expected_stalls += issue_cycle[i] - head_cycle[i];
        if (spacing == 1 && i > first_issue) minimum_gap = issue_cycle[i] - issue_cycle[i - 1];
      end
    end
    if (stalls != expected_stalls) begin
      errors++;
      $display("stall cycles %0d, expected %0d", stalls, expected_stalls);
    end
    if (minimum_gap != 9) begin
      errors++;
      $display("back-to-back clusters of one track issue %0d cycles apart", minimum_gap);
    end

    // Without credits, every lane takes exactly RECORD_DEPTH clusters
    credit_rate = 0;
    burst_issues = issue_count;
    burst_go = 1'b1;
    repeat (200) @(negedge clk);
    if (issue_count - burst_issues != LANES * RECORD_DEPTH) begin
      errors++;
      $display("%0d clusters issued without credits, expected %0d", issue_count - burst_issues, LANES * RECORD_DEPTH);
    end
    credit_rate = 8;
    wait (burst_done);
    wait_idle();

    // Everything else, with slow credits for a while
    credit_rate = 1;
    drive_words(burst_start + 40, word_count - 300);
    credit_rate = 6;
    drive_words(word_count - 300, word_count);
    wait_idle();
    repeat (50) @(negedge clk);

    if (check_index != word_count) begin
      errors++;
      $display("%0d of %0d words checked", check_index, word_count);
    end
    $display("records %0d, U %0d, F %0d, P %0d, stall cycles %0d, cycles %0d",
             records, mode_seen[0], mode_seen[1], mode_seen[2], stalls, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // The burst is driven from its own process, since it stalls until the
  // credits come back
  initial begin : burst
    wait (burst_go);
    drive_words(burst_start, burst_start + 40);
    burst_done = 1'b1;
  end

  initial begin : watchdog
    #(12 * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
