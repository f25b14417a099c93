// ---------------------------------------------------------------------------
// tcc_track_loop.v    track scoreboard, prediction, quantization, update
// ---------------------------------------------------------------------------

module tcc_track_loop #(
  parameter LANES        = 4,
  parameter RECORD_DEPTH = 4
) (
  input                  clk,
  input                  reset,
  input                  test_enable,

  // Frame control
  input                  frame_start,
  input                  issue_enable,
  output                 loop_empty,

  // Head of the front end
  input                  head_valid,
  input                  head_frame,
  input  [79 : 0]        head_data,
  output                 head_issue,

  // Symbol record to the lanes
  output                 record_valid,
  output [ 1 : 0]        record_lane,
  output [ 1 : 0]        rec_mode,
  output [ 8 : 0]        rec_track,
  output [ 8 : 0]        rec_row_symbol,
  output                 rec_region,
  output [15 : 0]        rec_pad_symbol,
  output [15 : 0]        rec_time_symbol,
  output [11 : 0]        rec_qtot,
  output [ 9 : 0]        rec_qmax,
  output [ 3 : 0]        rec_sigma_pad,
  output [ 3 : 0]        rec_sigma_time,
  input  [LANES - 1 : 0] credit_return,

  // Error table access from the register port
  input                  table_enable,
  input                  table_write,
  input  [ 3 : 0]        table_mask,
  input  [ 7 : 0]        table_index,
  input  [31 : 0]        table_write_data,
  output [31 : 0]        table_read_data,

  // Counter events
  output                 cluster_event,
  output                 stall_event
);

  localparam [1 : 0] MODE_U = 2'd0;
  localparam [1 : 0] MODE_F = 2'd1;
  localparam [1 : 0] MODE_P = 2'd2;

  localparam STAGES        = 11;
  localparam [1 : 0] LAST_LANE = LANES - 1;
  localparam CREDIT_WIDTH  = (RECORD_DEPTH < 2) ? 1 :
                             (RECORD_DEPTH < 4) ? 2 :
                             (RECORD_DEPTH < 8) ? 3 :
                             (RECORD_DEPTH < 16) ? 4 : 5;

  // Payload fields carried from C1 to C8
  localparam PAYLOAD       = 51;
  localparam MODE_AT       = 0;
  localparam LANE_AT       = 2;
  localparam TRACK_AT      = 4;
  localparam ROW_AT        = 13;
  localparam QTOT_AT       = 21;
  localparam QMAX_AT       = 33;
  localparam SIGMA_PAD_AT  = 43;
  localparam SIGMA_TIME_AT = 47;

  // Tail fields carried from C9 to C11
  localparam TAIL          = 19;

  // ------------------------------------------------------------------------
  // Stage valid bits and clock gates
  // ------------------------------------------------------------------------

  reg  [STAGES : 1] valid;
  wire [STAGES : 1] stage_clk;
  wire [STAGES : 1] stage_load = {valid[STAGES - 1 : 1], head_issue};

  always @(posedge clk) begin
    if (reset) begin
      valid <= {STAGES{1'b0}};
    end else begin
      valid <= stage_load;
    end
  end

  genvar stage;

  generate
    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : gate
      tcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[stage]),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (stage_clk[stage])
      );
    end
  endgenerate

  assign loop_empty = ~|valid;

  // ------------------------------------------------------------------------
  // C0: head fields
  // ------------------------------------------------------------------------

  wire          head_tagged     = head_data[79];
  wire [ 8 : 0] head_track      = head_data[78 : 70];
  wire [ 7 : 0] head_row        = head_data[69 : 62];
  wire [15 : 0] head_pad        = head_data[61 : 46];
  wire [15 : 0] head_time       = head_data[45 : 30];
  wire [11 : 0] head_qtot       = head_data[29 : 18];
  wire [ 9 : 0] head_qmax       = head_data[17 : 8];
  wire [ 3 : 0] head_sigma_pad  = head_data[7 : 4];
  wire [ 3 : 0] head_sigma_time = head_data[3 : 0];

  // ------------------------------------------------------------------------
  // Pipeline buses
  // ------------------------------------------------------------------------

  wire [PAYLOAD * 9 - 1 : 0] payload_bus;
  wire [TAIL * 4 - 1 : 0]    tail_bus;
  wire [32 * 7 - 1 : 0]      position_bus;
  wire [56 * 8 - 1 : 0]      state_bus;
  wire [1 : 0]               mode_at  [1 : STAGES];
  wire [8 : 0]               track_at [1 : STAGES];
  wire [7 : 0]               row_at   [1 : STAGES];
  wire [STAGES : 1]          tagged_at;

  generate
    for (stage = 1; stage <= 8; stage = stage + 1) begin : payload_pipe
      reg [PAYLOAD - 1 : 0] payload;

      always @(posedge stage_clk[stage]) begin
        payload <= payload_bus[(stage - 1) * PAYLOAD +: PAYLOAD];
      end

      assign payload_bus[stage * PAYLOAD +: PAYLOAD] = payload;
      assign mode_at[stage]  = payload[MODE_AT +: 2];
      assign track_at[stage] = payload[TRACK_AT +: 9];
      assign row_at[stage]   = payload[ROW_AT +: 8];
    end

    for (stage = 9; stage <= STAGES; stage = stage + 1) begin : tail_pipe
      reg [TAIL - 1 : 0] tail;

      always @(posedge stage_clk[stage]) begin
        tail <= tail_bus[(stage - 9) * TAIL +: TAIL];
      end

      assign tail_bus[(stage - 8) * TAIL +: TAIL] = tail;
      assign mode_at[stage]  = tail[1 : 0];
      assign track_at[stage] = tail[10 : 2];
      assign row_at[stage]   = tail[18 : 11];
    end

    for (stage = 1; stage <= 6; stage = stage + 1) begin : position_pipe
      reg [31 : 0] position;

      always @(posedge stage_clk[stage]) begin
        position <= position_bus[(stage - 1) * 32 +: 32];
      end

      assign position_bus[stage * 32 +: 32] = position;
    end

    // Slopes, curvature and hits, from C3 to C10
    for (stage = 4; stage <= 10; stage = stage + 1) begin : state_pipe
      reg [55 : 0] state;

      always @(posedge stage_clk[stage]) begin
        state <= state_bus[(stage - 4) * 56 +: 56];
      end

      assign state_bus[(stage - 3) * 56 +: 56] = state;
    end

    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : tag
      assign tagged_at[stage] = (mode_at[stage] != MODE_U);
    end
  endgenerate

  assign tail_bus[0 +: TAIL] = {row_at[8], track_at[8], mode_at[8]};
  assign position_bus[0 +: 32] = {head_pad, head_time};

  // ------------------------------------------------------------------------
  // C0: scoreboard, credits and issue
  // ------------------------------------------------------------------------

  // A cluster waits while an older cluster of its track is in C1 to C8 or
  // in C10. From C9 its update is forwarded at C2; from C11 on the read
  // follows the write.
  wire [STAGES : 1] same_track;

  generate
    for (stage = 1; stage <= STAGES; stage = stage + 1) begin : compare
      assign same_track[stage] = valid[stage] & tagged_at[stage] & (track_at[stage] == head_track);
    end
  endgenerate

  wire hazard = head_tagged & (|same_track[8 : 1] | same_track[10]);

  // Dealing and credits
  reg  [1 : 0]          deal_lane;
  wire [LANES - 1 : 0]  credit_free;
  wire                  lane_free = credit_free[deal_lane];
  wire                  candidate = head_valid & ~head_frame & issue_enable;

  assign head_issue = candidate & ~hazard & lane_free;

  always @(posedge clk) begin
    if (reset | frame_start) begin
      deal_lane <= 2'd0;
    end else if (head_issue) begin
      deal_lane <= (deal_lane == LAST_LANE) ? 2'd0 : deal_lane + 2'd1;
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : credit
      reg  [CREDIT_WIDTH - 1 : 0] count;
      wire                        taken = head_issue & (deal_lane == lane[1 : 0]);

      always @(posedge clk) begin
        if (reset) begin
          count <= RECORD_DEPTH;
        end else if (taken != credit_return[lane]) begin
          count <= taken ? count - 1'b1 : count + 1'b1;
        end
      end

      assign credit_free[lane] = (count != 0);
    end
  endgenerate

  // Track valid flags, 16 groups of 32 behind their own clock gates
  //
  // A flag is set from the C1 registers, so that the late issue decision
  // does not reach 512 flags and their gates. No read at issue misses the
  // set, since a cluster of the same track waits while the older is in C1.
  wire [511 : 0] track_valid;
  wire           flag_read = track_valid[head_track];
  wire           flag_set  = valid[1] & tagged_at[1];
  wire [8 : 0]   flag_track = track_at[1];
  wire [1 : 0]   head_mode = ~head_tagged ? MODE_U : (flag_read ? MODE_P : MODE_F);

  genvar group;

  generate
    for (group = 0; group < 16; group = group + 1) begin : flag
      wire group_clk;

      tcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (frame_start | (flag_set & (flag_track[8 : 5] == group))),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (group_clk)
      );

      reg [31 : 0] flags;

      always @(posedge group_clk) begin
        if (reset | frame_start) begin
          flags <= 32'd0;
        end else if (flag_set & (flag_track[8 : 5] == group)) begin
          flags[flag_track[4 : 0]] <= 1'b1;
        end
      end

      assign track_valid[32 * group +: 32] = flags;
    end
  endgenerate

  assign payload_bus[0 +: PAYLOAD] = {head_sigma_time, head_sigma_pad, head_qmax, head_qtot,
                                      head_row, head_track, deal_lane, head_mode};

  reg stall_pulse;

  always @(posedge clk) begin
    if (reset) begin
      stall_pulse <= 1'b0;
    end else begin
      stall_pulse <= candidate & hazard;
    end
  end

  assign stall_event = stall_pulse;

  // ------------------------------------------------------------------------
  // C1: track store read and forward select
  // ------------------------------------------------------------------------

  wire [95 : 0] store_read_data;
  wire [95 : 0] writeback;
  reg           forward;

  always @(posedge stage_clk[2]) begin
    forward <= valid[10] & tagged_at[10] & (track_at[10] == track_at[1]);
  end

  // ------------------------------------------------------------------------
  // C2: state register and lossless reference selection
  // ------------------------------------------------------------------------

  reg  [95 : 0] track_state;
  wire [15 : 0] pad_2       = position_bus[2 * 32 + 16 +: 16];
  wire [15 : 0] time_2      = position_bus[2 * 32 +: 16];
  reg           ref_valid;
  reg  [ 7 : 0] ref_row;
  reg  [15 : 0] ref_pad;
  reg  [15 : 0] ref_time;
  wire          ref_update  = valid[2] & (mode_at[2] != MODE_P);
  wire          ref_usable  = ref_valid & (ref_row == row_at[2]);
  wire          ref_clk;
  reg  [ 7 : 0] reference_row;
  reg  [31 : 0] reference_position;

  tcc_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_update),
    .test_enable (test_enable),
    .reset       (reset),
    .gated_clk   (ref_clk)
  );

  always @(posedge clk) begin
    if (reset | frame_start) begin
      ref_valid <= 1'b0;
    end else if (ref_update) begin
      ref_valid <= 1'b1;
    end
  end

  always @(posedge ref_clk) begin
    ref_row  <= row_at[2];
    ref_pad  <= pad_2;
    ref_time <= time_2;
  end

  always @(posedge stage_clk[3]) begin
    track_state                <= forward ? writeback : store_read_data;
    reference_row              <= ref_valid ? ref_row : 8'd0;
    reference_position         <= ref_usable ? {ref_pad, ref_time} : 32'd0;
  end

  // ------------------------------------------------------------------------
  // C3: row distance, its square, slope terms and lossless symbols
  // ------------------------------------------------------------------------

  wire [15 : 0] slope_pad_3  = track_state[63 : 48];
  wire [ 7 : 0] state_row_3  = track_state[79 : 72];
  wire [ 8 : 0] distance     = {1'b0, row_at[3]} - {1'b0, state_row_3};
  wire [15 : 0] pad_3        = position_bus[3 * 32 + 16 +: 16];
  wire [15 : 0] time_3       = position_bus[3 * 32 +: 16];
  wire [ 8 : 0] lossless_row = {1'b0, row_at[3]} - {1'b0, reference_row};

  assign state_bus[0 +: 56] = {track_state[95 : 80], track_state[71 : 64], track_state[63 : 32]};

  wire [6 * 16 - 1 : 0] square_partial;
  wire [2 * 16 - 1 : 0] square_sum;
  wire [6 * 20 - 1 : 0] pad_slope_partial;
  wire [2 * 20 - 1 : 0] pad_slope_sum;
  wire [6 * 20 - 1 : 0] time_slope_partial;
  wire [2 * 20 - 1 : 0] time_slope_sum;

  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (9),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (16)
  ) u_square_rows (
    .multiplicand (distance),
    .multiplier   (distance),
    .rows         (square_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (16),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_square_tree (
    .rows_in  (square_partial),
    .rows_out (square_sum)
  );

  // The slope terms are formed negated, with 15 for the ceiling and 16 for
  // the position's two's complement, so that C4 needs a single adder.
  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (20),
    .NEGATE             (1),
    .CONSTANT           (31)
  ) u_pad_slope_rows (
    .multiplicand (slope_pad_3),
    .multiplier   (distance),
    .rows         (pad_slope_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (20),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_pad_slope_tree (
    .rows_in  (pad_slope_partial),
    .rows_out (pad_slope_sum)
  );

  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (20),
    .NEGATE             (1),
    .CONSTANT           (31)
  ) u_time_slope_rows (
    .multiplicand (track_state[47 : 32]),
    .multiplier   (distance),
    .rows         (time_slope_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (20),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_time_slope_tree (
    .rows_in  (time_slope_partial),
    .rows_out (time_slope_sum)
  );

  // Error table index from the slope magnitude
  wire [15 : 0] slope_magnitude = slope_pad_3[15] ? -slope_pad_3 : slope_pad_3;
  wire [ 3 : 0] bucket          = (slope_magnitude[15 : 13] != 3'd0) ? 4'd15 : slope_magnitude[12 : 9];

  reg  [31 : 0] square_4;
  reg  [39 : 0] pad_slope_4;
  reg  [39 : 0] time_slope_4;
  reg  [31 : 0] old_position_4;
  reg  [ 7 : 0] lookup_index_4;
  reg  [ 8 : 0] row_symbol_4;
  reg  [31 : 0] lossless_4;

  always @(posedge stage_clk[4]) begin
    square_4       <= square_sum;
    pad_slope_4    <= pad_slope_sum;
    time_slope_4   <= time_slope_sum;
    old_position_4 <= track_state[31 : 0];
    lookup_index_4 <= {row_at[3][7 : 4], bucket};
    row_symbol_4   <= (mode_at[3] == MODE_P) ? distance : lossless_row;
    lossless_4     <= {pad_3 - reference_position[31 : 16], time_3 - reference_position[15 : 0]};
  end

  // ------------------------------------------------------------------------
  // C4: square, curvature term and slope residuals
  // ------------------------------------------------------------------------

  wire [15 : 0] square     = square_4[15 : 0] + square_4[31 : 16];
  wire [15 : 0] curv_4     = state_bus[1 * 56 + 40 +: 16];
  wire [15 : 0] pad_4      = position_bus[4 * 32 + 16 +: 16];
  wire [15 : 0] time_4     = position_bus[4 * 32 +: 16];

  wire [9 * 28 - 1 : 0] curve_partial;
  wire [3 * 28 - 1 : 0] curve_sum;

  // The curvature term is formed negated, with 4095 for the ceiling.
  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (16),
    .PRODUCT_WIDTH      (28),
    .NEGATE             (1),
    .CONSTANT           (4095)
  ) u_curve_rows (
    .multiplicand ({1'b0, square}),
    .multiplier   (curv_4),
    .rows         (curve_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (28),
    .ROWS     (9),
    .OUT_ROWS (3)
  ) u_curve_tree (
    .rows_in  (curve_partial),
    .rows_out (curve_sum)
  );

  // Position less the slope term, that is the pad residual before the
  // curvature term and the complete time residual
  wire [19 : 0] pad_partial_sum  = {pad_4, 4'd0} + {~old_position_4[31 : 16], 4'd0}
                                 + pad_slope_4[19 : 0] + pad_slope_4[39 : 20];
  wire [19 : 0] time_partial_sum = {time_4, 4'd0} + {~old_position_4[15 : 0], 4'd0}
                                 + time_slope_4[19 : 0] + time_slope_4[39 : 20];

  reg  [83 : 0] curve_5;
  reg  [15 : 0] pad_partial_5;
  reg  [15 : 0] residual_time_5;
  reg  [ 8 : 0] row_symbol_5;
  reg  [31 : 0] lossless_5;

  always @(posedge stage_clk[5]) begin
    curve_5         <= curve_sum;
    pad_partial_5   <= pad_partial_sum[19 : 4];
    residual_time_5 <= time_partial_sum[19 : 4];
    row_symbol_5    <= row_symbol_4;
    lossless_5      <= lossless_4;
  end

  // ------------------------------------------------------------------------
  // C5: pad residual; error table data arrives
  // ------------------------------------------------------------------------

  wire [27 : 0] pad_residual_sum = {pad_partial_5, 12'd0} + curve_5[27 : 0]
                                 + curve_5[55 : 28] + curve_5[83 : 56];
  wire [31 : 0] table_data;

  reg  [15 : 0] residual_pad_6;
  reg  [15 : 0] residual_time_6;
  reg  [31 : 0] table_6;
  reg  [ 8 : 0] row_symbol_6;
  reg  [31 : 0] lossless_6;

  always @(posedge stage_clk[6]) begin
    residual_pad_6  <= pad_residual_sum[27 : 12];
    residual_time_6 <= residual_time_5;
    table_6         <= table_data;
    row_symbol_6    <= row_symbol_5;
    lossless_6      <= lossless_5;
  end

  // ------------------------------------------------------------------------
  // C6: quantization products
  // ------------------------------------------------------------------------

  wire [15 : 0] pad_6  = position_bus[6 * 32 + 16 +: 16];
  wire [15 : 0] time_6 = position_bus[6 * 32 +: 16];
  wire          predicted_6 = (mode_at[6] == MODE_P);

  wire [6 * 24 - 1 : 0] quant_pad_partial;
  wire [2 * 24 - 1 : 0] quant_pad_sum;
  wire [6 * 24 - 1 : 0] quant_time_partial;
  wire [2 * 24 - 1 : 0] quant_time_sum;

  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (24),
    .CONSTANT           (128)
  ) u_quant_pad_rows (
    .multiplicand (residual_pad_6),
    .multiplier   ({1'b0, table_6[31 : 24]}),
    .rows         (quant_pad_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (24),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_quant_pad_tree (
    .rows_in  (quant_pad_partial),
    .rows_out (quant_pad_sum)
  );

  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (24),
    .CONSTANT           (128)
  ) u_quant_time_rows (
    .multiplicand (residual_time_6),
    .multiplier   ({1'b0, table_6[15 : 8]}),
    .rows         (quant_time_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (24),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_quant_time_tree (
    .rows_in  (quant_time_partial),
    .rows_out (quant_time_sum)
  );

  reg  [47 : 0] quant_pad_7;
  reg  [47 : 0] quant_time_7;
  reg  [31 : 0] prediction_7;
  reg  [15 : 0] step_7;
  reg  [ 8 : 0] row_symbol_7;
  reg  [31 : 0] lossless_7;

  // A lossless cluster carries its own position as the prediction.
  always @(posedge stage_clk[7]) begin
    quant_pad_7           <= quant_pad_sum;
    quant_time_7          <= quant_time_sum;
    prediction_7[31 : 16] <= predicted_6 ? pad_6 - residual_pad_6 : pad_6;
    prediction_7[15 : 0]  <= predicted_6 ? time_6 - residual_time_6 : time_6;
    step_7                <= {table_6[23 : 16], table_6[7 : 0]};
    row_symbol_7          <= row_symbol_6;
    lossless_7            <= lossless_6;
  end

  // ------------------------------------------------------------------------
  // C7: quantized residuals
  // ------------------------------------------------------------------------

  wire [23 : 0] quant_pad  = quant_pad_7[23 : 0] + quant_pad_7[47 : 24];
  wire [23 : 0] quant_time = quant_time_7[23 : 0] + quant_time_7[47 : 24];
  wire          predicted_7 = (mode_at[7] == MODE_P);

  reg  [15 : 0] pad_symbol_8;
  reg  [15 : 0] time_symbol_8;
  reg  [31 : 0] prediction_8;
  reg  [15 : 0] step_8;
  reg  [ 8 : 0] row_symbol_8;

  always @(posedge stage_clk[8]) begin
    pad_symbol_8  <= predicted_7 ? quant_pad[23 : 8] : lossless_7[31 : 16];
    time_symbol_8 <= predicted_7 ? quant_time[23 : 8] : lossless_7[15 : 0];
    prediction_8  <= prediction_7;
    step_8        <= step_7;
    row_symbol_8  <= row_symbol_7;
  end

  // ------------------------------------------------------------------------
  // C8: symbol record and dequantization products
  // ------------------------------------------------------------------------

  wire [PAYLOAD - 1 : 0] payload_8 = payload_bus[8 * PAYLOAD +: PAYLOAD];

  assign record_valid    = valid[8];
  assign cluster_event   = valid[8];
  assign record_lane     = payload_8[LANE_AT +: 2];
  assign rec_mode        = payload_8[MODE_AT +: 2];
  assign rec_track       = payload_8[TRACK_AT +: 9];
  assign rec_row_symbol  = row_symbol_8;
  assign rec_region      = payload_8[ROW_AT + 7];
  assign rec_pad_symbol  = pad_symbol_8;
  assign rec_time_symbol = time_symbol_8;
  assign rec_qtot        = payload_8[QTOT_AT +: 12];
  assign rec_qmax        = payload_8[QMAX_AT +: 10];
  assign rec_sigma_pad   = payload_8[SIGMA_PAD_AT +: 4];
  assign rec_sigma_time  = payload_8[SIGMA_TIME_AT +: 4];

  wire [6 * 16 - 1 : 0] dequant_pad_partial;
  wire [2 * 16 - 1 : 0] dequant_pad_sum;
  wire [6 * 16 - 1 : 0] dequant_time_partial;
  wire [2 * 16 - 1 : 0] dequant_time_sum;

  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (16)
  ) u_dequant_pad_rows (
    .multiplicand (pad_symbol_8),
    .multiplier   ({1'b0, step_8[15 : 8]}),
    .rows         (dequant_pad_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (16),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_dequant_pad_tree (
    .rows_in  (dequant_pad_partial),
    .rows_out (dequant_pad_sum)
  );

  tcc_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .MULTIPLIER_WIDTH   (9),
    .PRODUCT_WIDTH      (16)
  ) u_dequant_time_rows (
    .multiplicand (time_symbol_8),
    .multiplier   ({1'b0, step_8[7 : 0]}),
    .rows         (dequant_time_partial)
  );

  tcc_carry_save_tree #(
    .WIDTH    (16),
    .ROWS     (6),
    .OUT_ROWS (2)
  ) u_dequant_time_tree (
    .rows_in  (dequant_time_partial),
    .rows_out (dequant_time_sum)
  );

  reg  [31 : 0] dequant_pad_9;
  reg  [31 : 0] dequant_time_9;
  reg  [31 : 0] prediction_9;

  always @(posedge stage_clk[9]) begin
    dequant_pad_9  <= dequant_pad_sum;
    dequant_time_9 <= dequant_time_sum;
    prediction_9   <= prediction_8;
  end

  // ------------------------------------------------------------------------
  // C9: dequantized residuals
  // ------------------------------------------------------------------------

  reg  [15 : 0] step_pad_10;
  reg  [15 : 0] step_time_10;
  reg  [31 : 0] prediction_10;

  always @(posedge stage_clk[10]) begin
    step_pad_10   <= dequant_pad_9[15 : 0] + dequant_pad_9[31 : 16];
    step_time_10  <= dequant_time_9[15 : 0] + dequant_time_9[31 : 16];
    prediction_10 <= prediction_9;
  end

  // ------------------------------------------------------------------------
  // C10: state update
  // ------------------------------------------------------------------------

  wire [55 : 0] old_state_10 = state_bus[7 * 56 +: 56];
  wire [15 : 0] curv_10       = old_state_10[55 : 40];
  wire [ 7 : 0] hits_10       = old_state_10[39 : 32];
  wire [15 : 0] slope_pad_10  = old_state_10[31 : 16];
  wire [15 : 0] slope_time_10 = old_state_10[15 : 0];
  wire          predicted_10  = (mode_at[10] == MODE_P);
  wire          high_gain     = (hits_10 < 8'd4);

  wire [19 : 0] pad_gain_step  = high_gain ? {{1{step_pad_10[15]}}, step_pad_10, 3'd0}
                                           : {{3{step_pad_10[15]}}, step_pad_10, 1'd0};
  wire [19 : 0] time_gain_step = high_gain ? {{1{step_time_10[15]}}, step_time_10, 3'd0}
                                           : {{3{step_time_10[15]}}, step_time_10, 1'd0};
  wire [19 : 0] slope_pad_sum  = {{4{slope_pad_10[15]}}, slope_pad_10} + pad_gain_step;
  wire [19 : 0] slope_time_sum = {{4{slope_time_10[15]}}, slope_time_10} + time_gain_step;
  wire [16 : 0] curv_sum       = {curv_10[15], curv_10} + {step_pad_10[15], step_pad_10};

  wire [15 : 0] slope_pad_new;
  wire [15 : 0] slope_time_new;
  wire [15 : 0] curv_new;

  tcc_saturate #(.WIDTH (20)) u_slope_pad_saturate  (.value (slope_pad_sum),  .result (slope_pad_new));
  tcc_saturate #(.WIDTH (20)) u_slope_time_saturate (.value (slope_time_sum), .result (slope_time_new));
  tcc_saturate #(.WIDTH (17)) u_curv_saturate       (.value (curv_sum),       .result (curv_new));

  wire [15 : 0] pos_pad_new  = prediction_10[31 : 16] + (predicted_10 ? step_pad_10 : 16'd0);
  wire [15 : 0] pos_time_new = prediction_10[15 : 0] + (predicted_10 ? step_time_10 : 16'd0);
  wire [ 7 : 0] hits_new     = ~predicted_10 ? 8'd1 : ((hits_10 == 8'hff) ? 8'hff : hits_10 + 8'd1);

  reg  [95 : 0] writeback_11;

  always @(posedge stage_clk[11]) begin
    writeback_11[95 : 80] <= predicted_10 ? curv_new : 16'd0;
    writeback_11[79 : 72] <= row_at[10];
    writeback_11[71 : 64] <= hits_new;
    writeback_11[63 : 48] <= predicted_10 ? slope_pad_new : 16'd0;
    writeback_11[47 : 32] <= predicted_10 ? slope_time_new : 16'd0;
    writeback_11[31 : 16] <= pos_pad_new;
    writeback_11[15 : 0]  <= pos_time_new;
  end

  assign writeback = writeback_11;

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  tcc_track_store u_track_store (
    .clk           (clk),
    .read_enable   (valid[1] & (mode_at[1] == MODE_P)),
    .read_address  (track_at[1]),
    .read_data     (store_read_data),
    .write_enable  (valid[11] & tagged_at[11]),
    .write_address (track_at[11]),
    .write_data    (writeback_11)
  );

  tcc_error_table u_error_table (
    .clk             (clk),
    .lookup_enable   (valid[4] & (mode_at[4] == MODE_P)),
    .lookup_index    (lookup_index_4),
    .host_enable     (table_enable),
    .host_write      (table_write),
    .host_mask       (table_mask),
    .host_index      (table_index),
    .host_write_data (table_write_data),
    .read_data       (table_data)
  );

  assign table_read_data = table_data;

endmodule
