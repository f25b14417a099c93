// ---------------------------------------------------------------------------
// tcc_register_core.v    registers, counters and table access
// ---------------------------------------------------------------------------
module tcc_register_core #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    // Request from the register port
    input  wire               request,
    input  wire               request_write,
    input  wire [15:2]        request_address,
    input  wire [31:0]        request_write_data,
    input  wire [3:0]         request_strobe,
    output reg                acknowledge,
    output reg  [1:0]         response_code,
    output reg  [31:0]        response_data,

    // Control and status
    output reg                pause_request,
    output wire               access_pending,
    input  wire [3:0]         status,
    output wire [15:0]        table_loads,

    // Counter events
    input  wire               frame_event,
    input  wire               cluster_event,
    input  wire               discard_event,
    input  wire               word_event,
    input  wire               stall_event,

    // Error table
    output reg                table_enable,
    output wire               table_write,
    output wire [3:0]         table_mask,
    output wire [7:0]         table_index,
    output wire [31:0]        table_write_data,
    input  wire [31:0]        table_read_data,

    // Lane contexts
    output reg  [LANES-1:0]   context_request,
    output wire               context_write,
    output wire [8:0]         context_address,
    output wire [7:0]         context_write_data,
    input  wire [LANES-1:0]   context_ack,
    input  wire [LANES*8-1:0] context_read_data
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------
    localparam [31:0] IDENTIFICATION = 32'h5443_0100;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    localparam IDLE          = 3'd0;
    localparam TABLE_ACCESS  = 3'd1;
    localparam TABLE_CAPTURE = 3'd2;
    localparam CONTEXT_WAIT  = 3'd3;
    localparam DONE          = 3'd4;

    // -----------------------------------------------------------------------
    // Request handshake
    // -----------------------------------------------------------------------
    // The request level comes from the register port clock, which is
    // synchronous, so one register is the whole crossing.
    reg        request_seen;
    reg  [2:0] state;

    always @(posedge clk) begin
        if (reset) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request;
        end
    end

    wire start = (state == IDLE) && request_seen && !acknowledge;

    assign access_pending = request_seen && !acknowledge;

    // -----------------------------------------------------------------------
    // Address decode
    // -----------------------------------------------------------------------
    wire [3:0] register_index   = request_address[5:2];
    wire       register_space   = (request_address[15:6] == 10'd0) && (register_index <= 4'd10);
    wire       table_space      = (request_address[15:10] == 6'b000100);
    wire [1:0] context_lane     = request_address[12:11];
    wire       context_space    = (request_address[15:13] == 3'b001) && ({1'b0, context_lane} < LANES[2:0]);
    wire       paused           = status[0];

    wire       table_access     = (table_space || context_space) && paused;
    wire       table_refused    = (table_space || context_space) && !paused;
    wire       control_write    = request_write && register_space && (register_index == 4'd1);
    wire       load_accepted    = start && request_write && table_access;
    wire       load_refused     = start && request_write && table_refused;

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    wire [31:0] frames;
    wire [31:0] clusters;
    wire [31:0] discarded;
    wire [31:0] words;
    wire [31:0] stalls;
    wire [31:0] loads;
    wire [31:0] rejects;

    tcc_register_counter u_frames    (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(frame_event),   .count(frames));
    tcc_register_counter u_clusters  (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(cluster_event), .count(clusters));
    tcc_register_counter u_discarded (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(discard_event), .count(discarded));
    tcc_register_counter u_words     (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(word_event),    .count(words));
    tcc_register_counter u_stalls    (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(stall_event),   .count(stalls));
    tcc_register_counter u_loads     (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(load_accepted), .count(loads));
    tcc_register_counter u_rejects   (.clk(clk), .reset(reset), .scan_en(scan_en), .count_enable(load_refused),  .count(rejects));

    assign table_loads = loads[15:0];

    // -----------------------------------------------------------------------
    // Register read
    // -----------------------------------------------------------------------
    reg [31:0] register_value;

    always @(*) begin
        case (register_index)
            4'd0:    register_value = IDENTIFICATION;
            4'd1:    register_value = {31'd0, pause_request};
            4'd2:    register_value = {28'd0, status};
            4'd3:    register_value = LANES;
            4'd4:    register_value = frames;
            4'd5:    register_value = clusters;
            4'd6:    register_value = discarded;
            4'd7:    register_value = words;
            4'd8:    register_value = stalls;
            4'd9:    register_value = loads;
            default: register_value = rejects;
        endcase
    end

    // -----------------------------------------------------------------------
    // Access sequencer
    // -----------------------------------------------------------------------
    wire [7:0] context_data    = context_read_data[context_lane*8 +: 8];
    wire       context_done    = |(context_request & context_ack);

    always @(posedge clk) begin
        if (reset) begin
            state           <= IDLE;
            acknowledge     <= 1'b0;
            response_code   <= OKAY;
            pause_request   <= 1'b1;
            table_enable    <= 1'b0;
            context_request <= {LANES{1'b0}};
        end else begin
            table_enable <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (register_space) begin
                            if (!request_write) begin
                                response_code <= OKAY;
                            end else if (control_write) begin
                                response_code <= OKAY;
                                if (request_strobe[0])
                                    pause_request <= request_write_data[0];
                            end else begin
                                response_code <= SLVERR;
                            end
                            acknowledge <= 1'b1;
                            state       <= DONE;
                        end else if (table_refused) begin
                            response_code <= SLVERR;
                            acknowledge   <= 1'b1;
                            state         <= DONE;
                        end else if (table_space) begin
                            response_code <= OKAY;
                            table_enable  <= 1'b1;
                            state         <= request_write ? DONE : TABLE_ACCESS;
                            acknowledge   <= request_write;
                        end else if (context_space) begin
                            response_code <= OKAY;
                            if (request_write && !request_strobe[0]) begin
                                acknowledge <= 1'b1;
                                state       <= DONE;
                            end else begin
                                context_request[context_lane] <= 1'b1;
                                state                         <= CONTEXT_WAIT;
                            end
                        end else begin
                            response_code <= DECERR;
                            acknowledge   <= 1'b1;
                            state         <= DONE;
                        end
                    end
                end
                TABLE_ACCESS:
                    state <= TABLE_CAPTURE;
                TABLE_CAPTURE: begin
                    acknowledge <= 1'b1;
                    state       <= DONE;
                end
                CONTEXT_WAIT:
                    if (context_done) begin
                        context_request <= {LANES{1'b0}};
                        acknowledge     <= 1'b1;
                        state           <= DONE;
                    end
                default:
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        state       <= IDLE;
                    end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Access data
    // -----------------------------------------------------------------------
    // Table read data arrives after the falling edge and passes one 2:1 mux
    // before its register.
    wire data_clk;
    wire capture_clk;

    tcc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (start || (state == TABLE_CAPTURE) || context_done),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (data_clk)
    );

    tcc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (capture_clk)
    );

    reg [31:0] access_value;

    always @(*) begin
        if (state == CONTEXT_WAIT)
            access_value = {24'd0, context_data};
        else if (register_space && !request_write)
            access_value = register_value;
        else
            access_value = 32'd0;
    end

    always @(posedge data_clk) begin
        if (state == TABLE_CAPTURE)
            response_data <= table_read_data;
        else
            response_data <= access_value;
    end

    reg        access_write;
    reg  [3:0] access_mask;
    reg  [8:0] access_index;
    reg [31:0] access_data;

    always @(posedge capture_clk) begin
        access_write <= request_write;
        access_mask  <= request_strobe;
        access_index <= request_address[10:2];
        access_data  <= request_write_data;
    end

    assign table_write        = access_write;
    assign table_mask         = access_mask;
    assign table_index        = access_index[7:0];
    assign table_write_data   = access_data;
    assign context_write      = access_write;
    assign context_address    = access_index;
    assign context_write_data = access_data[7:0];

endmodule
