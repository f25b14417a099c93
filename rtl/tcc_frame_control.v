// ---------------------------------------------------------------------------
// tcc_frame_control.v    frame, pause and initialization sequencing
// ---------------------------------------------------------------------------
module tcc_frame_control #(
    parameter LANES = 4
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    // Register core
    input  wire             pause_request,
    input  wire             access_pending,

    // Front end head
    input  wire             head_valid,
    input  wire             head_frame,
    output wire             input_enable,
    output wire             head_consume,
    output wire             head_discard,

    // Track loop and lanes
    output wire             issue_enable,
    output wire             frame_start,
    input  wire             loop_empty,
    input  wire             cluster_event,
    input  wire [LANES-1:0] serializer_idle,
    input  wire [LANES-1:0] lane_init_busy,
    input  wire [LANES-1:0] lane_flush_done,
    output wire             lane_flush,

    // Framer
    output wire             header_request,
    input  wire             header_done,
    output wire             trailer_request,
    input  wire             trailer_done,
    output reg  [31:0]      frame_clusters,

    // Status
    output wire [3:0]       status
);

    // -----------------------------------------------------------------------
    // States
    // -----------------------------------------------------------------------
    localparam INIT       = 4'd0;
    localparam PAUSED     = 4'd1;
    localparam DISCARDING = 4'd2;
    localparam HEADER     = 4'd3;
    localparam OPEN       = 4'd4;
    localparam DRAIN      = 4'd5;
    localparam FLUSH      = 4'd6;
    localparam FLUSH_WAIT = 4'd7;
    localparam TRAILER    = 4'd8;
    localparam INIT_WAIT  = 4'd9;

    reg  [3:0] state;
    reg        frame_seen;

    wire marker_at_head  = head_valid && head_frame;
    wire cluster_at_head = head_valid && !head_frame;
    wire init_done       = !(|lane_init_busy);
    wire pipeline_idle   = loop_empty && (&serializer_idle);

    always @(posedge clk) begin
        if (reset) begin
            state      <= INIT;
            frame_seen <= 1'b0;
        end else begin
            case (state)
                INIT:
                    if (init_done)
                        state <= PAUSED;
                PAUSED:
                    if (!pause_request && !access_pending)
                        state <= frame_seen ? HEADER : DISCARDING;
                DISCARDING:
                    if (pause_request)
                        state <= PAUSED;
                    else if (marker_at_head)
                        state <= HEADER;
                HEADER:
                    if (header_done) begin
                        state      <= OPEN;
                        frame_seen <= 1'b1;
                    end
                OPEN:
                    if (marker_at_head)
                        state <= DRAIN;
                DRAIN:
                    if (pipeline_idle)
                        state <= FLUSH;
                FLUSH:
                    state <= FLUSH_WAIT;
                FLUSH_WAIT:
                    if (&lane_flush_done)
                        state <= TRAILER;
                TRAILER:
                    if (trailer_done)
                        state <= INIT_WAIT;
                INIT_WAIT:
                    if (init_done)
                        state <= pause_request ? PAUSED : HEADER;
                default:
                    state <= INIT;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Commands
    // -----------------------------------------------------------------------
    // The marker stays at the head until its header is sent, so the header
    // takes the frame number straight from the front end.
    assign input_enable    = (state != INIT) && (state != PAUSED);
    assign issue_enable    = (state == OPEN);
    assign head_discard    = (state == DISCARDING) && !pause_request && cluster_at_head;
    assign header_request  = (state == HEADER);
    assign frame_start     = (state == HEADER) && header_done;
    assign head_consume    = frame_start;
    assign lane_flush      = (state == FLUSH);
    assign trailer_request = (state == TRAILER);

    // -----------------------------------------------------------------------
    // Clusters of the frame
    // -----------------------------------------------------------------------
    wire count_clk;

    tcc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (cluster_event || frame_start),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (reset || frame_start)
            frame_clusters <= 32'd0;
        else
            frame_clusters <= frame_clusters + 32'd1;
    end

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------
    wire frame_open = (state == OPEN) || (state == DRAIN) || (state == FLUSH) ||
                      (state == FLUSH_WAIT) || (state == TRAILER);

    assign status = {state == DISCARDING, frame_open, !init_done, state == PAUSED};

endmodule
