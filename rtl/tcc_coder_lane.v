// ---------------------------------------------------------------------------
// tcc_coder_lane.v    binary arithmetic coder lane
// ---------------------------------------------------------------------------

module tcc_coder_lane #(
  parameter LANE = 0
) (
  input               clk,
  input               reset,
  input               scan_en,

  // Bins from the bin serializer
  input               bin_valid,
  output reg          bin_ready,
  input               bin_bypass,
  input      [ 1 : 0] bin_count,
  input      [ 1 : 0] bin_values,
  input      [ 8 : 0] bin_context,
  input               bin_last,

  // Frame control
  input               restart,
  input               flush,
  output reg          flush_done,
  output reg          init_busy,
  output reg          cluster_done,

  // Output words to the framer
  output              word_valid,
  output     [63 : 0] word_data,
  input               word_pop,
  output reg [ 3 : 0] word_count,

  // Context access of the next frame's half
  input               context_request,
  input               context_write,
  input      [ 8 : 0] context_address,
  input      [ 7 : 0] context_write_data,
  output reg          context_ack,
  output     [ 7 : 0] context_read_data
);

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam STEP_DEPTH  = 7;
  localparam WORD_DEPTH  = 8;
  localparam RUN_WIDTH   = 16;

  // Bin or flush taken into the fetch stage
  wire        accept;
  wire        flush_inject;

  // -------------------------------------------------------------------------
  // Frame state
  // -------------------------------------------------------------------------
  reg         half;
  reg         started;
  reg         flushing;
  reg         flush_sent;

  wire        flush_needed = flush && (started || accept);

  always @(posedge clk) begin
    if (reset) begin
      half       <= 1'b1;
      started    <= 1'b0;
      flushing   <= 1'b0;
      flush_sent <= 1'b0;
    end else if (restart) begin
      half       <= ~half;
      started    <= 1'b0;
      flushing   <= 1'b0;
      flush_sent <= 1'b0;
    end else begin
      if (accept)
        started <= 1'b1;
      if (flush_needed)
        flushing <= 1'b1;
      if (flush_inject)
        flush_sent <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Step credits
  // -------------------------------------------------------------------------
  // Every bin taken reserves one step queue entry and the flush two, so the
  // fetch and coding stages never stall and the forward keeps its spacing.
  reg  [2 : 0] reserved;
  wire         step_pop;

  assign accept       = bin_valid && bin_ready;
  assign flush_inject = flushing && !flush_sent && (reserved <= STEP_DEPTH - 2);

  wire [2 : 0] reserved_next = reserved
                             + {2'd0, accept}
                             + {1'b0, flush_inject, 1'b0}
                             - {2'd0, step_pop};

  always @(posedge clk) begin
    if (reset || restart) begin
      reserved  <= 3'd0;
      bin_ready <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      bin_ready <= !flushing && !flush_needed && (reserved_next < STEP_DEPTH);
    end
  end

  // -------------------------------------------------------------------------
  // Fetch stage (port 1 address)
  // -------------------------------------------------------------------------
  reg          fetch_valid;
  reg          fetch_bypass;
  reg          fetch_pair;
  reg  [1 : 0] fetch_values;
  reg  [8 : 0] fetch_address;
  reg          fetch_last;
  reg          fetch_flush;

  wire         fetch_context = fetch_valid && !fetch_bypass && !fetch_flush;
  wire         fetch_clk;

  tcc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (accept || flush_inject),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (fetch_clk)
  );

  always @(posedge fetch_clk) begin
    fetch_bypass  <= bin_bypass && !flush_inject;
    fetch_pair    <= bin_count[1];
    fetch_values  <= bin_values;
    fetch_address <= bin_context;
    fetch_last    <= bin_last && !flush_inject;
    fetch_flush   <= flush_inject;
  end

  // -------------------------------------------------------------------------
  // Read stage (port 1 data) and forward compare
  // -------------------------------------------------------------------------
  reg          read_valid;
  reg          read_bypass;
  reg          read_pair;
  reg  [1 : 0] read_values;
  reg  [8 : 0] read_address;
  reg          read_last;
  reg          read_flush;

  wire         read_context = read_valid && !read_bypass && !read_flush;
  wire         read_clk;

  tcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_bypass  <= fetch_bypass;
    read_pair    <= fetch_pair;
    read_values  <= fetch_values;
    read_address <= fetch_address;
    read_last    <= fetch_last;
    read_flush   <= fetch_flush;
  end

  // -------------------------------------------------------------------------
  // Coding stage registers
  // -------------------------------------------------------------------------
  reg          code_valid;
  reg          code_bypass;
  reg          code_pair;
  reg  [1 : 0] code_values;
  reg  [8 : 0] code_address;
  reg          code_last;
  reg          code_flush;
  reg          code_forward;
  reg  [6 : 0] forward_context;

  wire         code_context = code_valid && !code_bypass && !code_flush;

  // Forward results of the last two coding steps
  reg          result1_valid;
  reg          result2_valid;
  reg  [8 : 0] result1_address;
  reg  [8 : 0] result2_address;
  reg  [6 : 0] result1_context;
  reg  [6 : 0] result2_context;
  wire [6 : 0] step_context;

  // Most recent match wins. The compare sees the step that codes in this
  // cycle and the two results before it, which become results 1 to 3 when
  // the read stage codes. The matching context is taken into the forward
  // register on the same edge, so the coding step only chooses between the
  // data register and the forward register.
  wire         match1 = code_context  && (code_address    == read_address);
  wire         match2 = result1_valid && (result1_address == read_address);
  wire         match3 = result2_valid && (result2_address == read_address);

  wire         forward_next = match1 || match2 || match3;
  wire [6 : 0] forward_context_next = match1 ? step_context :
                                      match2 ? result1_context :
                                               result2_context;

  wire         code_clk;

  tcc_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (code_clk)
  );

  always @(posedge code_clk) begin
    code_bypass     <= read_bypass;
    code_pair       <= read_pair;
    code_values     <= read_values;
    code_address    <= read_address;
    code_last       <= read_last;
    code_flush      <= read_flush;
    code_forward    <= forward_next;
    forward_context <= forward_context_next;
  end

  // Stage valid bits
  always @(posedge clk) begin
    if (reset || restart) begin
      fetch_valid   <= 1'b0;
      read_valid    <= 1'b0;
      code_valid    <= 1'b0;
      result1_valid <= 1'b0;
      result2_valid <= 1'b0;
      cluster_done  <= 1'b0;
    end else begin
      fetch_valid   <= accept || flush_inject;
      read_valid    <= fetch_valid;
      code_valid    <= read_valid;
      result1_valid <= code_context;
      result2_valid <= result1_valid;
      cluster_done  <= code_valid && code_last;
    end
  end

  // -------------------------------------------------------------------------
  // Context memory
  // -------------------------------------------------------------------------
  reg          access_read;
  reg  [7 : 0] memory_data;
  reg  [9 : 0] init_address;
  wire [7 : 0] read_data;

  wire access_idle   = context_request && !context_ack && !access_read && !init_busy;
  wire access_write  = access_idle && context_write && !result1_valid;
  wire access_fetch  = access_idle && !context_write && !fetch_context;
  wire init_write    = init_busy && !result1_valid;

  wire         port0_select  = result1_valid || access_write || init_write;
  wire [9 : 0] port0_address = result1_valid ? {half, result1_address} :
                               access_write  ? {~half, context_address} :
                                               init_address;
  wire [7 : 0] port0_data    = result1_valid ? {1'b0, result1_context} :
                               access_write  ? context_write_data :
                                               8'h00;

  wire         port1_select  = fetch_context || access_fetch;
  wire [9 : 0] port1_address = fetch_context ? {half, fetch_address} :
                                               {~half, context_address};

  tcc_sram_1024x8 u_memory (
    .clk         (clk),
    .select0     (port0_select),
    .write0      (1'b1),
    .mask0       (1'b1),
    .address0    (port0_address),
    .write_data0 (port0_data),
    .read_data0  (),
    .select1     (port1_select),
    .address1    (port1_address),
    .read_data1  (read_data)
  );

  // Read data register, with no logic in front
  wire memory_clk;

  tcc_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (read_context || access_read),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (memory_clk)
  );

  always @(posedge memory_clk) begin
    memory_data <= read_data;
  end

  assign context_read_data = memory_data;

  // Context access handshake
  always @(posedge clk) begin
    if (reset) begin
      access_read <= 1'b0;
      context_ack <= 1'b0;
    end else begin
      access_read <= access_fetch;
      if (access_write || access_read)
        context_ack <= 1'b1;
      else if (!context_request)
        context_ack <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Background initialization
  // -------------------------------------------------------------------------
  // After reset the sweep covers both halves, after a restart the idle one.
  reg  init_second;
  wire init_clk;

  tcc_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_write || restart),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (init_clk)
  );

  always @(posedge init_clk) begin
    if (reset) begin
      init_address <= 10'd0;
      init_second  <= 1'b1;
      init_busy    <= 1'b1;
    end else if (restart) begin
      init_address <= {half, 9'd0};
      init_second  <= 1'b0;
      init_busy    <= 1'b1;
    end else begin
      init_address <= init_address + 10'd1;
      if (init_address[8:0] == 9'h1FF) begin
        init_second <= 1'b0;
        init_busy   <= init_second;
      end
    end
  end

  // =========================================================================
  // Coding step
  // =========================================================================
  reg  [8 : 0] range;
  reg  [9 : 0] low;
  reg          flush_tail;

  // Forward select and lookup
  // The select is registered a cycle ahead, so only one 2:1 mux stands in
  // front of the table.
  wire [6 : 0] context_word = code_forward ? forward_context : memory_data[6:0];
  wire [7 : 0] range_lps;
  wire [2 : 0] shift_lps;
  wire [5 : 0] next_state_lps;

  tcc_range_table u_range_table (
    .state          (context_word[5:0]),
    .quarter        (range[7:6]),
    .range_lps      (range_lps),
    .shift_lps      (shift_lps),
    .next_state_lps (next_state_lps)
  );

  wire         most_probable    = context_word[6];
  wire [5 : 0] state            = context_word[5:0];
  wire         bin_first        = code_values[1];
  wire         bin_second       = code_values[0];

  // Decision
  wire          lps              = (bin_first != most_probable);
  wire [8 : 0]  range_mps        = range - {1'b0, range_lps};
  wire [10 : 0] low_plus_range   = {1'b0, low} + {2'd0, range};
  wire [10 : 0] low_lps          = low_plus_range - {3'd0, range_lps};
  wire          shift_mps        = ~range_mps[8];
  wire [8 : 0]  range_lps_scaled = {1'b0, range_lps} << shift_lps;
  wire [9 : 0]  low_lps_scaled   = low_lps[9:0] << shift_lps;

  wire [5 : 0] next_state_mps   = (state >= 6'd62) ? 6'd62 : state + 6'd1;
  wire         next_mps         = (lps && state == 6'd0) ? ~most_probable : most_probable;
  wire [5 : 0] next_state       = lps ? next_state_lps : next_state_mps;

  assign step_context = {next_mps, next_state};

  // Bypass: one bin shifts low by one, a pair by two
  wire [11 : 0] bypass_addend = {1'b0, bin_first ? range : 9'd0, 1'b0}
                              + {3'd0, (code_pair && bin_second) ? range : 9'd0};
  wire [12 : 0] bypass_sum    = {1'b0, low, 2'b00} + {1'b0, bypass_addend};

  // Step result
  reg  [8 : 0] range_next;
  reg  [9 : 0] low_next;
  reg          step_carry;
  reg  [2 : 0] step_count;
  reg  [6 : 0] step_bits;

  always @(*) begin
    range_next = range;
    low_next   = low;
    step_carry = 1'b0;
    step_count = 3'd0;
    step_bits  = low[9:3];
    if (flush_tail) begin
      step_count = 3'd4;
      step_bits  = {low[9:8], 2'b10, 3'd0};
    end else if (code_flush) begin
      low_next   = {low[2:0], 7'd0};
      step_count = 3'd7;
    end else if (code_bypass) begin
      low_next   = code_pair ? bypass_sum[9:0] : bypass_sum[10:1];
      step_carry = bypass_sum[12];
      step_count = {1'b0, code_pair, ~code_pair};
      step_bits  = bypass_sum[11:5];
    end else if (lps) begin
      range_next = range_lps_scaled;
      low_next   = low_lps_scaled;
      step_carry = low_lps[10];
      step_count = shift_lps;
      step_bits  = low_lps[9:3];
    end else begin
      range_next = shift_mps ? {range_mps[7:0], 1'b0} : range_mps;
      low_next   = shift_mps ? {low[8:0], 1'b0} : low;
      step_count = {2'd0, shift_mps};
    end
  end

  // Coder registers
  wire coder_clk;

  tcc_clock_gate u_coder_gate (
    .clk         (clk),
    .enable      (code_valid || restart),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (coder_clk)
  );

  always @(posedge coder_clk) begin
    if (restart) begin
      range <= 9'd510;
      low   <= 10'd0;
    end else begin
      range <= range_next;
      low   <= low_next;
    end
  end

  always @(posedge clk) begin
    if (reset || restart)
      flush_tail <= 1'b0;
    else
      flush_tail <= code_valid && code_flush;
  end

  // Forward results
  wire result1_clk;
  wire result2_clk;

  tcc_clock_gate u_result1_gate (
    .clk         (clk),
    .enable      (code_context),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result1_clk)
  );

  tcc_clock_gate u_result2_gate (
    .clk         (clk),
    .enable      (result1_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result2_clk)
  );

  always @(posedge result1_clk) begin
    result1_address <= code_address;
    result1_context <= step_context;
  end

  always @(posedge result2_clk) begin
    result2_address <= result1_address;
    result2_context <= result1_context;
  end

  // =========================================================================
  // Step queue
  // =========================================================================
  // Entry: last, carry, bit count, bits (MSB first, up to seven)
  // The coding step ends in one register beside the coder, and the queue
  // takes the entry a cycle later, so the step does not drive every slot.
  // The credits cover that cycle with one more slot.
  reg          step_write;
  reg [11 : 0] step_entry;
  wire         step_entry_clk;

  tcc_clock_gate u_step_entry_gate (
    .clk         (clk),
    .enable      (code_valid || flush_tail),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (step_entry_clk)
  );

  always @(posedge clk) begin
    if (reset || restart)
      step_write <= 1'b0;
    else
      step_write <= code_valid || flush_tail;
  end

  always @(posedge step_entry_clk) begin
    step_entry <= {flush_tail, step_carry, step_count, step_bits};
  end

  reg  [2 : 0] step_write_pointer;
  reg  [2 : 0] step_read_pointer;
  wire [12 * STEP_DEPTH - 1 : 0] step_entries;

  genvar slot;

  generate
    for (slot = 0; slot < STEP_DEPTH; slot = slot + 1) begin : step_slot
      wire          slot_clk;
      reg  [11 : 0] entry;

      tcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (step_write && (step_write_pointer == slot)),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        entry <= step_entry;
      end

      assign step_entries[12 * slot +: 12] = entry;
    end
  endgenerate

  reg  [2 : 0] step_used;
  wire         step_present = (step_used != 3'd0);

  always @(posedge clk) begin
    if (reset || restart) begin
      step_write_pointer <= 3'd0;
      step_read_pointer  <= 3'd0;
      step_used          <= 3'd0;
    end else begin
      if (step_write && !step_pop)
        step_used <= step_used + 3'd1;
      else if (step_pop && !step_write)
        step_used <= step_used - 3'd1;
      if (step_write)
        step_write_pointer <= (step_write_pointer == STEP_DEPTH - 1) ? 3'd0 : step_write_pointer + 3'd1;
      if (step_pop)
        step_read_pointer  <= (step_read_pointer == STEP_DEPTH - 1) ? 3'd0 : step_read_pointer + 3'd1;
    end
  end

  // =========================================================================
  // Step decode
  // =========================================================================
  reg  [11 : 0] head;
  integer       step_index;

  always @(*) begin
    head = 12'd0;
    for (step_index = 0; step_index < STEP_DEPTH; step_index = step_index + 1)
      head = head | (step_entries[12 * step_index +: 12] & {12{step_read_pointer == step_index}});
  end

  wire          head_last  = head[11];
  wire          head_carry = head[10];
  wire [2 : 0]  head_count = head[9:7];
  wire [6 : 0]  head_bits  = head[6:0];

  reg           first_bit;

  // The first bit of a substream is always 0 and is dropped.
  wire          drop_first = first_bit && (head_count != 3'd0);
  wire [2 : 0]  new_count  = head_count - {2'd0, drop_first};
  wire [6 : 0]  new_bits   = head_bits >> (3'd7 - head_count);
  wire [6 : 0]  new_aligned = drop_first ? {head_bits[5:0], 1'b0} : head_bits;

  reg  [2 : 0]  trailing_ones;

  always @(*) begin
    casez (new_bits)
      7'b??????0 : trailing_ones = 3'd0;
      7'b?????01 : trailing_ones = 3'd1;
      7'b????011 : trailing_ones = 3'd2;
      7'b???0111 : trailing_ones = 3'd3;
      7'b??01111 : trailing_ones = 3'd4;
      7'b?011111 : trailing_ones = 3'd5;
      7'b0111111 : trailing_ones = 3'd6;
      default    : trailing_ones = 3'd7;
    endcase
  end

  // Bits before the last 0 are final. Without a 0, all are final unless
  // they extend the held run.
  wire          zero_found = (trailing_ones < new_count);
  wire [2 : 0]  literal_length = zero_found ? (new_count - trailing_ones - 3'd1) : new_count;
  wire [6 : 0]  literal_mask   = ~(7'h7F >> literal_length);

  reg           decode_valid;
  reg           decode_last;
  reg           decode_carry;
  reg           decode_zero;
  reg  [2 : 0]  decode_count;
  reg  [2 : 0]  decode_ones;
  reg  [2 : 0]  decode_length;
  reg  [6 : 0]  decode_literal;
  reg  [4 : 0]  decode_room;
  wire          decode_take;

  assign step_pop = step_present && (!decode_valid || decode_take);

  wire decode_clk;

  tcc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (step_pop || restart),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (decode_clk)
  );

  always @(posedge decode_clk) begin
    if (reset || restart) begin
      first_bit <= 1'b1;
    end else begin
      if (head_count != 3'd0)
        first_bit <= 1'b0;
    end
  end

  always @(posedge decode_clk) begin
    decode_last    <= head_last;
    decode_carry   <= head_carry;
    decode_zero    <= zero_found;
    decode_count   <= new_count;
    decode_ones    <= trailing_ones;
    decode_length  <= literal_length;
    decode_literal <= new_aligned & literal_mask;
    decode_room    <= 5'd16 - {2'd0, literal_length};
  end

  always @(posedge clk) begin
    if (reset || restart)
      decode_valid <= 1'b0;
    else if (step_pop)
      decode_valid <= 1'b1;
    else if (decode_take)
      decode_valid <= 1'b0;
  end

  // =========================================================================
  // Carry resolution
  // =========================================================================
  // The held part of the substream is the last 0 bit and the run of 1 bits
  // after it, which a later carry turns into 1 and a run of 0 bits. At most
  // one carry ever reaches the held part, so it is final once a later 0 bit
  // or the carry arrives. A held part longer than the room beside the new
  // bits goes out first, 16 bits at most per cycle.
  reg                      held_valid;
  reg                      held_lead_done;
  reg  [RUN_WIDTH - 1 : 0] held_length;

  wire          finalize   = held_valid && (decode_carry || decode_zero);
  wire          run_bit    = ~decode_carry;
  wire          held_long  = (held_length[RUN_WIDTH - 1 : 5] != {(RUN_WIDTH - 5){1'b0}});
  wire          held_over  = held_long || (held_length[4:0] > 5'd16);
  wire          fits       = !finalize || (!held_long && held_length[4:0] <= decode_room);

  // New bits go out unless they only extend the held run.
  wire          send_literal = decode_zero || decode_carry || !held_valid;

  wire [4 : 0]  run_short     = !finalize ? 5'd0 :
                                held_over ? 5'd16 :
                                            held_length[4:0];
  wire [15 : 0] run_mask      = ~(16'hFFFF >> run_short);
  wire [15 : 0] run_lead      = held_lead_done ? {16{run_bit}} : {~run_bit, {15{run_bit}}};
  wire [15 : 0] run_segment   = run_lead & run_mask;
  wire [15 : 0] literal_segment = {decode_literal, 9'd0} >> run_short;

  wire [15 : 0] segment_next        = (fits && send_literal) ? (run_segment | literal_segment) : run_segment;
  wire [4 : 0]  segment_length_next = (fits && send_literal) ? (run_short + {2'd0, decode_length}) : run_short;

  // Segment register towards the packer
  reg           segment_valid;
  reg  [15 : 0] segment;
  reg  [4 : 0]  segment_length;
  reg           segment_last;
  wire          segment_take;

  wire          resolve     = decode_valid && (!segment_valid || segment_take);
  assign        decode_take = resolve && fits;

  wire held_clk;

  tcc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (resolve || restart),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    if (reset || restart) begin
      held_valid     <= 1'b0;
      held_lead_done <= 1'b0;
      held_length    <= {RUN_WIDTH{1'b0}};
    end else if (!fits) begin
      held_lead_done <= 1'b1;
      held_length    <= held_length - {11'd0, run_short};
    end else begin
      held_lead_done <= 1'b0;
      if (decode_zero) begin
        held_valid  <= 1'b1;
        held_length <= {13'd0, decode_ones} + 16'd1;
      end else if (send_literal) begin
        held_valid  <= 1'b0;
        held_length <= {RUN_WIDTH{1'b0}};
      end else begin
        held_length <= held_length + {13'd0, decode_count};
      end
    end
  end

  wire segment_clk;

  tcc_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (resolve),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (segment_clk)
  );

  always @(posedge segment_clk) begin
    segment        <= segment_next;
    segment_length <= segment_length_next;
    segment_last   <= decode_last && fits;
  end

  always @(posedge clk) begin
    if (reset || restart)
      segment_valid <= 1'b0;
    else if (resolve)
      segment_valid <= 1'b1;
    else if (segment_take)
      segment_valid <= 1'b0;
  end

  // =========================================================================
  // Bit packer
  // =========================================================================
  reg  [63 : 0] pack_word;
  reg  [5 : 0]  pack_fill;
  reg           pad_pending;

  wire          word_room = (word_count != WORD_DEPTH);
  assign        segment_take = segment_valid && word_room;

  // Padding pushes the partial word through the merge with no new bits.
  wire [15 : 0] pack_input  = pad_pending ? 16'd0 : segment;
  wire [79 : 0] pack_merged = {pack_word, 16'd0} | ({pack_input, 64'd0} >> pack_fill);
  wire [6 : 0]  pack_total  = {1'b0, pack_fill} + {2'd0, segment_length};
  wire          pack_full   = pack_total[6];

  wire          pad_push    = pad_pending && word_room;
  wire          word_push   = (segment_take && pack_full) || (pad_push && pack_fill != 6'd0);
  wire [63 : 0] push_data   = pack_merged[79:16];

  wire pack_clk;

  tcc_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (segment_take || pad_push),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pack_clk)
  );

  always @(posedge pack_clk) begin
    if (reset) begin
      pack_word <= 64'd0;
      pack_fill <= 6'd0;
    end else if (pad_push) begin
      pack_word <= 64'd0;
      pack_fill <= 6'd0;
    end else if (pack_full) begin
      pack_word <= {pack_merged[15:0], 48'd0};
      pack_fill <= pack_total[5:0];
    end else begin
      pack_word <= pack_merged[79:16];
      pack_fill <= pack_total[5:0];
    end
  end

  // Flush completion
  always @(posedge clk) begin
    if (reset || restart) begin
      pad_pending <= 1'b0;
      flush_done  <= 1'b0;
    end else begin
      if (segment_take && segment_last)
        pad_pending <= 1'b1;
      else if (pad_push)
        pad_pending <= 1'b0;
      if (pad_push || (flush && !started && !accept))
        flush_done <= 1'b1;
    end
  end

  // =========================================================================
  // Word queue
  // =========================================================================
  reg  [2 : 0]  word_write_pointer;
  reg  [2 : 0]  word_read_pointer;
  wire [64 * WORD_DEPTH - 1 : 0] word_entries;

  generate
    for (slot = 0; slot < WORD_DEPTH; slot = slot + 1) begin : word_slot
      wire          slot_clk;
      reg  [63 : 0] entry;

      tcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_push && (word_write_pointer == slot)),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        entry <= push_data;
      end

      assign word_entries[64 * slot +: 64] = entry;
    end
  endgenerate

  wire word_take = word_pop && word_valid;

  assign word_valid = (word_count != 4'd0);
  reg  [63 : 0] word_head;
  integer       word_index;

  always @(*) begin
    word_head = 64'd0;
    for (word_index = 0; word_index < WORD_DEPTH; word_index = word_index + 1)
      word_head = word_head | (word_entries[64 * word_index +: 64] & {64{word_read_pointer == word_index}});
  end

  assign word_data  = word_head;

  always @(posedge clk) begin
    if (reset) begin
      word_write_pointer <= 3'd0;
      word_read_pointer  <= 3'd0;
      word_count         <= 4'd0;
    end else begin
      if (word_push)
        word_write_pointer <= word_write_pointer + 3'd1;
      if (word_take)
        word_read_pointer  <= word_read_pointer + 3'd1;
      if (word_push && !word_take)
        word_count <= word_count + 4'd1;
      else if (word_take && !word_push)
        word_count <= word_count - 4'd1;
    end
  end

endmodule
