// ---------------------------------------------------------------------------
// tcc_framer.v    frame headers, lane chunks and output skid buffer
// ---------------------------------------------------------------------------
module tcc_framer #(
    parameter LANES       = 4,
    parameter LEVEL_WIDTH = 5
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    // Frame control
    input  wire                       header_request,
    input  wire [31:0]                header_frame,
    input  wire [15:0]                header_loads,
    output wire                       header_done,
    input  wire                       trailer_request,
    input  wire [31:0]                trailer_clusters,
    output wire                       trailer_done,

    // Lane output FIFOs
    input  wire [LANES*LEVEL_WIDTH-1:0] lane_level,
    input  wire [LANES*64-1:0]        lane_data,
    output wire [LANES-1:0]           lane_pop,

    // Coded output
    output reg                        cod_valid,
    output reg                        cod_last,
    output reg  [63:0]                cod_data,
    input  wire                       cod_ready,

    output reg                        word_event
);

    localparam       CHUNK_WORDS = 8;
    localparam [1:0] LAST_LANE   = LANES - 1;

    // -----------------------------------------------------------------------
    // Chunk choice
    // -----------------------------------------------------------------------
    // A lane is served once it holds a full chunk; while the trailer waits,
    // every word left in a lane goes out in a shorter chunk.
    reg  [LANES-1:0] lane_full;
    reg  [LANES-1:0] lane_holding;

    integer i;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_full[i]    = (lane_level[i*LEVEL_WIDTH +: LEVEL_WIDTH] >= CHUNK_WORDS);
            lane_holding[i] = (lane_level[i*LEVEL_WIDTH +: LEVEL_WIDTH] != {LEVEL_WIDTH{1'b0}});
        end
    end

    wire [LANES-1:0] lane_eligible = trailer_request ? lane_holding : lane_full;

    // Round robin from the lane after the last one served
    reg  [1:0] next_lane;
    reg  [1:0] chosen_lane;
    reg        chosen_found;
    reg  [2:0] candidate;
    integer    offset;

    always @(*) begin
        chosen_lane  = 2'd0;
        chosen_found = 1'b0;
        for (offset = LANES - 1; offset >= 0; offset = offset - 1) begin
            candidate = {1'b0, next_lane} + offset[2:0];
            if (candidate >= LANES)
                candidate = candidate - LANES[2:0];
            if (lane_eligible[candidate[1:0]]) begin
                chosen_lane  = candidate[1:0];
                chosen_found = 1'b1;
            end
        end
    end

    wire [LEVEL_WIDTH-1:0] chosen_level = lane_level[chosen_lane*LEVEL_WIDTH +: LEVEL_WIDTH];
    wire [3:0]             chunk_size   = lane_full[chosen_lane] ? 4'd8 : chosen_level[3:0];

    // -----------------------------------------------------------------------
    // Word sequencer
    // -----------------------------------------------------------------------
    reg        payload_active;
    reg  [1:0] payload_lane;
    reg  [3:0] payload_remaining;
    wire [16*LANES-1:0] sequence_numbers;

    wire        skid_valid;
    wire        word_ready = !skid_valid;

    wire        send_header  = !payload_active && header_request;
    wire        send_chunk   = !payload_active && !header_request && chosen_found;
    wire        send_trailer = !payload_active && !header_request && !chosen_found && trailer_request &&
                               !(|lane_holding);

    wire        word_valid = payload_active || send_header || send_chunk || send_trailer;
    wire        word_take  = word_valid && word_ready;

    reg  [63:0] word_data;

    always @(*) begin
        if (payload_active)
            word_data = lane_data[payload_lane*64 +: 64];
        else if (send_header)
            word_data = {4'b1010, LANES[3:0], header_loads, 8'h00, header_frame};
        else if (send_chunk)
            word_data = {4'b1100, 2'b00, chosen_lane, 4'h0, chunk_size, sequence_numbers[16*chosen_lane +: 16], 32'h0};
        else
            word_data = {4'b1110, 28'h0, trailer_clusters};
    end

    assign header_done  = send_header && word_ready;
    assign trailer_done = send_trailer && word_ready;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        sequence_clk;
            wire        chunk_here = send_chunk && word_ready && (chosen_lane == lane[1:0]);
            reg  [15:0] sequence_number;

            assign lane_pop[lane] = payload_active && word_ready && (payload_lane == lane[1:0]);

            tcc_clock_gate u_sequence_gate (
                .clk         (clk),
                .enable      (chunk_here || header_done),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (sequence_clk)
            );

            always @(posedge sequence_clk) begin
                if (reset || header_done)
                    sequence_number <= 16'd0;
                else
                    sequence_number <= sequence_number + 16'd1;
            end

            assign sequence_numbers[16*lane +: 16] = sequence_number;
        end
    endgenerate

    wire sequencer_clk;

    tcc_clock_gate u_sequencer_gate (
        .clk         (clk),
        .enable      (word_take),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (sequencer_clk)
    );

    always @(posedge sequencer_clk) begin
        if (reset) begin
            payload_active    <= 1'b0;
            payload_lane      <= 2'd0;
            payload_remaining <= 4'd0;
            next_lane         <= 2'd0;
        end else if (payload_active) begin
            payload_remaining <= payload_remaining - 4'd1;
            payload_active    <= (payload_remaining != 4'd1);
        end else if (send_chunk) begin
            payload_active    <= 1'b1;
            payload_lane      <= chosen_lane;
            payload_remaining <= chunk_size;
            next_lane         <= (chosen_lane == LAST_LANE) ? 2'd0 : chosen_lane + 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Output skid buffer
    // -----------------------------------------------------------------------
    // cod_ready reaches only register enables, so the output port path ends
    // at the first register.
    reg         skid_full;
    reg         skid_last;
    reg  [63:0] skid_data;

    assign skid_valid = skid_full;

    wire output_open = !cod_valid || cod_ready;
    wire output_load = output_open && (skid_full || word_take);
    wire skid_load   = word_take && !output_open;

    always @(posedge clk) begin
        if (reset) begin
            cod_valid  <= 1'b0;
            cod_last   <= 1'b0;
            skid_full  <= 1'b0;
            word_event <= 1'b0;
        end else begin
            word_event <= cod_valid && cod_ready;
            if (output_open) begin
                cod_valid <= skid_full || word_take;
                cod_last  <= skid_full ? skid_last : (word_take && send_trailer);
            end
            if (output_open)
                skid_full <= 1'b0;
            else if (word_take)
                skid_full <= 1'b1;
        end
    end

    wire output_clk;
    wire skid_clk;

    tcc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (output_clk)
    );

    tcc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (skid_clk)
    );

    always @(posedge output_clk)
        cod_data <= skid_full ? skid_data : word_data;

    always @(posedge skid_clk) begin
        skid_data <= word_data;
        skid_last <= send_trailer;
    end

endmodule
