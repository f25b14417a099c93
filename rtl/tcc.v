// ---------------------------------------------------------------------------
// tcc.v    track-model cluster compressor top
// ---------------------------------------------------------------------------
module tcc #(
    parameter LANES = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    // Cluster input
    input  wire        clu_valid,
    input  wire        clu_frame,
    input  wire [79:0] clu_data,
    output wire        clu_ready,

    // Coded output
    output wire        cod_valid,
    output wire        cod_last,
    output wire [63:0] cod_data,
    input  wire        cod_ready,

    // Register port
    input  wire        axi_clk,
    input  wire        axi_rst_n,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    output wire [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    input  wire [15:0] axi_araddr,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,

    // Scan
    input  wire        scan_en,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // Chains are stitched by the flow
    assign scan_out = 9'd0;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    localparam RESET_FRONT_END = 0;
    localparam RESET_LOOP      = 1;
    localparam RESET_CONTROL   = 2;
    localparam RESET_FRAMER    = 3;
    localparam RESET_LANE      = 4;
    localparam RESET_COPIES    = RESET_LANE + LANES;

    wire [RESET_COPIES-1:0] core_reset;
    wire                    core_port_reset;
    wire [0:0]              axi_reset;

    tcc_reset_pipe #(
        .COPIES (RESET_COPIES),
        .STAGES (2)
    ) u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .port_reset (core_port_reset),
        .reset      (core_reset)
    );

    tcc_reset_pipe #(
        .COPIES (1),
        .STAGES (2)
    ) u_axi_reset (
        .clk        (axi_clk),
        .reset_n_in (axi_rst_n),
        .port_reset (),
        .reset      (axi_reset)
    );

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------
    wire               input_enable;
    wire               head_consume;
    wire               head_discard;
    wire               head_issue;
    wire               head_valid;
    wire               head_frame;
    wire [79:0]        head_data;

    wire               issue_enable;
    wire               frame_start;
    wire               loop_empty;
    wire               cluster_event;
    wire               stall_event;

    wire               record_valid;
    wire [1:0]         record_lane;
    wire [1:0]         rec_mode;
    wire [8:0]         rec_track;
    wire [8:0]         rec_row_symbol;
    wire               rec_region;
    wire [15:0]        rec_pad_symbol;
    wire [15:0]        rec_time_symbol;
    wire [11:0]        rec_qtot;
    wire [9:0]         rec_qmax;
    wire [3:0]         rec_sigma_pad;
    wire [3:0]         rec_sigma_time;
    wire [LANES-1:0]   credit_return;

    wire [LANES-1:0]   serializer_idle;
    wire [LANES-1:0]   lane_init_busy;
    wire [LANES-1:0]   lane_flush_done;
    wire               lane_flush;
    wire [LANES*4-1:0] lane_level;
    wire [LANES*64-1:0] lane_data;
    wire [LANES-1:0]   lane_pop;

    wire               header_request;
    wire               header_done;
    wire               trailer_request;
    wire               trailer_done;
    wire [31:0]        frame_clusters;
    wire [15:0]        table_loads;
    wire               word_event;
    wire [3:0]         status;

    wire               pause_request;
    wire               access_pending;
    wire               table_enable;
    wire               table_write;
    wire [3:0]         table_mask;
    wire [7:0]         table_index;
    wire [31:0]        table_write_data;
    wire [31:0]        table_read_data;
    wire [LANES-1:0]   context_request;
    wire               context_write;
    wire [8:0]         context_address;
    wire [7:0]         context_write_data;
    wire [LANES-1:0]   context_ack;
    wire [LANES*8-1:0] context_read_data;

    wire               request;
    wire               request_write;
    wire [15:2]        request_address;
    wire [31:0]        request_write_data;
    wire [3:0]         request_strobe;
    wire               acknowledge;
    wire [1:0]         response_code;
    wire [31:0]        response_data;

    // -----------------------------------------------------------------------
    // Front end and track loop
    // -----------------------------------------------------------------------
    tcc_front_end u_front_end (
        .clk          (clk),
        .reset        (core_reset[RESET_FRONT_END]),
        .test_enable  (scan_en),
        .clu_valid    (clu_valid),
        .clu_frame    (clu_frame),
        .clu_data     (clu_data),
        .clu_ready    (clu_ready),
        .input_enable (input_enable),
        .head_consume (head_consume),
        .head_discard (head_discard),
        .head_issue   (head_issue),
        .head_valid   (head_valid),
        .head_frame   (head_frame),
        .head_data    (head_data)
    );

    tcc_track_loop #(
        .LANES        (LANES),
        .RECORD_DEPTH (4)
    ) u_track_loop (
        .clk              (clk),
        .reset            (core_reset[RESET_LOOP]),
        .test_enable      (scan_en),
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
        .table_mask       (table_mask),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_read_data  (table_read_data),
        .cluster_event    (cluster_event),
        .stall_event      (stall_event)
    );

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire       bin_valid;
            wire       bin_ready;
            wire       bin_bypass;
            wire [1:0] bin_count;
            wire [1:0] bin_values;
            wire [8:0] bin_context;
            wire       bin_last;

            tcc_bin_serializer #(
                .RECORD_DEPTH (4)
            ) u_serializer (
                .clk             (clk),
                .reset           (core_reset[RESET_LANE + lane]),
                .scan_en         (scan_en),
                .rec_valid       (record_valid && (record_lane == lane)),
                .rec_mode        (rec_mode),
                .rec_track       (rec_track),
                .rec_row_symbol  (rec_row_symbol),
                .rec_region      (rec_region),
                .rec_pad_symbol  (rec_pad_symbol),
                .rec_time_symbol (rec_time_symbol),
                .rec_qtot        (rec_qtot),
                .rec_qmax        (rec_qmax),
                .rec_sigma_pad   (rec_sigma_pad),
                .rec_sigma_time  (rec_sigma_time),
                .rec_credit      (credit_return[lane]),
                .bin_valid       (bin_valid),
                .bin_ready       (bin_ready),
                .bin_bypass      (bin_bypass),
                .bin_count       (bin_count),
                .bin_values      (bin_values),
                .bin_context     (bin_context),
                .bin_last        (bin_last),
                .idle            (serializer_idle[lane])
            );

            tcc_coder_lane #(
                .LANE (lane)
            ) u_coder (
                .clk                (clk),
                .reset              (core_reset[RESET_LANE + lane]),
                .scan_en            (scan_en),
                .bin_valid          (bin_valid),
                .bin_ready          (bin_ready),
                .bin_bypass         (bin_bypass),
                .bin_count          (bin_count),
                .bin_values         (bin_values),
                .bin_context        (bin_context),
                .bin_last           (bin_last),
                .restart            (frame_start),
                .flush              (lane_flush),
                .flush_done         (lane_flush_done[lane]),
                .init_busy          (lane_init_busy[lane]),
                .cluster_done       (),
                .word_valid         (),
                .word_data          (lane_data[lane*64 +: 64]),
                .word_pop           (lane_pop[lane]),
                .word_count         (lane_level[lane*4 +: 4]),
                .context_request    (context_request[lane]),
                .context_write      (context_write),
                .context_address    (context_address),
                .context_write_data (context_write_data),
                .context_ack        (context_ack[lane]),
                .context_read_data  (context_read_data[lane*8 +: 8])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Framer and frame control
    // -----------------------------------------------------------------------
    tcc_framer #(
        .LANES       (LANES),
        .LEVEL_WIDTH (4)
    ) u_framer (
        .clk              (clk),
        .reset            (core_reset[RESET_FRAMER]),
        .scan_en          (scan_en),
        .header_request   (header_request),
        .header_frame     (head_data[31:0]),
        .header_loads     (table_loads),
        .header_done      (header_done),
        .trailer_request  (trailer_request),
        .trailer_clusters (frame_clusters),
        .trailer_done     (trailer_done),
        .lane_level       (lane_level),
        .lane_data        (lane_data),
        .lane_pop         (lane_pop),
        .cod_valid        (cod_valid),
        .cod_last         (cod_last),
        .cod_data         (cod_data),
        .cod_ready        (cod_ready),
        .word_event       (word_event)
    );

    tcc_frame_control #(
        .LANES (LANES)
    ) u_frame_control (
        .clk             (clk),
        .reset           (core_reset[RESET_CONTROL]),
        .scan_en         (scan_en),
        .pause_request   (pause_request),
        .access_pending  (access_pending),
        .head_valid      (head_valid),
        .head_frame      (head_frame),
        .input_enable    (input_enable),
        .head_consume    (head_consume),
        .head_discard    (head_discard),
        .issue_enable    (issue_enable),
        .frame_start     (frame_start),
        .loop_empty      (loop_empty),
        .cluster_event   (cluster_event),
        .serializer_idle (serializer_idle),
        .lane_init_busy  (lane_init_busy),
        .lane_flush_done (lane_flush_done),
        .lane_flush      (lane_flush),
        .header_request  (header_request),
        .header_done     (header_done),
        .trailer_request (trailer_request),
        .trailer_done    (trailer_done),
        .frame_clusters  (frame_clusters),
        .status          (status)
    );

    // -----------------------------------------------------------------------
    // Register port
    // -----------------------------------------------------------------------
    tcc_register_core #(
        .LANES (LANES)
    ) u_register_core (
        .clk                (clk),
        .reset              (core_reset[RESET_CONTROL]),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .request_strobe     (request_strobe),
        .acknowledge        (acknowledge),
        .response_code      (response_code),
        .response_data      (response_data),
        .pause_request      (pause_request),
        .access_pending     (access_pending),
        .status             (status),
        .table_loads        (table_loads),
        .frame_event        (frame_start),
        .cluster_event      (cluster_event),
        .discard_event      (head_discard),
        .word_event         (word_event),
        .stall_event        (stall_event),
        .table_enable       (table_enable),
        .table_write        (table_write),
        .table_mask         (table_mask),
        .table_index        (table_index),
        .table_write_data   (table_write_data),
        .table_read_data    (table_read_data),
        .context_request    (context_request),
        .context_write      (context_write),
        .context_address    (context_address),
        .context_write_data (context_write_data),
        .context_ack        (context_ack),
        .context_read_data  (context_read_data)
    );

    tcc_axi_slave u_axi_slave (
        .axi_clk            (axi_clk),
        .reset              (axi_reset[0]),
        .scan_en            (scan_en),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awaddr         (axi_awaddr),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_bresp          (axi_bresp),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_araddr         (axi_araddr),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .request_strobe     (request_strobe),
        .acknowledge        (acknowledge),
        .response_code      (response_code),
        .response_data      (response_data),
        .core_reset         (core_reset[RESET_CONTROL]),
        .core_reset_early   (core_port_reset)
    );

endmodule
