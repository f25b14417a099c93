// ---------------------------------------------------------------------------
// tcc_axi_slave.v    AXI4-Lite slave with core request handshake
// ---------------------------------------------------------------------------
module tcc_axi_slave (
    input  wire        axi_clk,
    input  wire        reset,
    input  wire        scan_en,

    // AXI4-Lite
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    output reg  [1:0]  axi_bresp,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    input  wire [15:0] axi_araddr,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,

    // Core request
    output reg         request,
    output wire        request_write,
    output reg  [15:2] request_address,
    output reg  [31:0] request_write_data,
    output reg  [3:0]  request_strobe,
    input  wire        acknowledge,
    input  wire [1:0]  response_code,
    input  wire [31:0] response_data,
    input  wire        core_reset,
    input  wire        core_reset_early
);

    localparam [1:0] SLVERR = 2'b10;

    localparam IDLE         = 3'd0;
    localparam ACCEPT_READ  = 3'd1;
    localparam ACCEPT_WRITE = 3'd2;
    localparam ADDRESS      = 3'd3;
    localparam WAIT_CORE    = 3'd4;
    localparam RESPOND      = 3'd5;

    // -----------------------------------------------------------------------
    // Port registers
    // -----------------------------------------------------------------------
    reg        awvalid_port;
    reg        wvalid_port;
    reg        arvalid_port;
    reg [15:2] awaddr_port;
    reg [15:2] araddr_port;
    reg [31:0] wdata_port;
    reg [3:0]  wstrb_port;

    always @(posedge axi_clk) begin
        if (reset) begin
            awvalid_port <= 1'b0;
            wvalid_port  <= 1'b0;
            arvalid_port <= 1'b0;
        end else begin
            awvalid_port <= axi_awvalid;
            wvalid_port  <= axi_wvalid;
            arvalid_port <= axi_arvalid;
        end
    end

    always @(posedge axi_clk) begin
        awaddr_port <= axi_awaddr[15:2];
        araddr_port <= axi_araddr[15:2];
        wdata_port  <= axi_wdata;
        wstrb_port  <= axi_wstrb;
    end

    // -----------------------------------------------------------------------
    // Core levels, registered once
    // -----------------------------------------------------------------------
    reg acknowledge_seen;
    reg core_active_seen;

    always @(posedge axi_clk) begin
        if (reset) begin
            acknowledge_seen <= 1'b0;
            core_active_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge;
            core_active_seen <= !core_reset;
        end
    end

    // -----------------------------------------------------------------------
    // Transaction sequencer
    // -----------------------------------------------------------------------
    // A ready is raised for one cycle, and the port register shows whether
    // the valid was still high at the edge that ended it. A master drops its
    // valids in its own reset, so the request waits for that register.
    reg [2:0] state;
    reg       access_write;

    // The core's port reset register stops new addresses two cycles before
    // its tree clears the core. It is read here without a register of its
    // own, an ordinary clk to axi_clk path, so that no address transfer
    // completes once the core is in reset.
    wire accept_allowed = core_active_seen && !core_reset_early && !acknowledge_seen;
    wire read_start     = (state == IDLE) && accept_allowed && arvalid_port;
    wire write_start    = (state == IDLE) && accept_allowed && !arvalid_port && awvalid_port && wvalid_port;
    wire core_done      = (state == WAIT_CORE) && (acknowledge_seen || !core_active_seen);
    wire handshake_done = access_write ? (awvalid_port && wvalid_port) : arvalid_port;

    // The core clears its response at the fourth edge of its reset, which can
    // fall between two axi_clk edges, so the tree output is also read here
    // without a register of its own.
    wire core_failed    = !core_active_seen || core_reset;

    always @(posedge axi_clk) begin
        if (reset) begin
            state        <= IDLE;
            access_write <= 1'b0;
            axi_awready  <= 1'b0;
            axi_wready   <= 1'b0;
            axi_arready  <= 1'b0;
            axi_bvalid   <= 1'b0;
            axi_rvalid   <= 1'b0;
            axi_bresp    <= 2'b00;
            axi_rresp    <= 2'b00;
            request      <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (read_start) begin
                        axi_arready  <= 1'b1;
                        access_write <= 1'b0;
                        state        <= ACCEPT_READ;
                    end else if (write_start) begin
                        axi_awready  <= 1'b1;
                        axi_wready   <= 1'b1;
                        access_write <= 1'b1;
                        state        <= ACCEPT_WRITE;
                    end
                ACCEPT_READ: begin
                    axi_arready <= 1'b0;
                    state       <= ADDRESS;
                end
                ACCEPT_WRITE: begin
                    axi_awready <= 1'b0;
                    axi_wready  <= 1'b0;
                    state       <= ADDRESS;
                end
                ADDRESS:
                    if (handshake_done) begin
                        request <= 1'b1;
                        state   <= WAIT_CORE;
                    end else begin
                        state   <= IDLE;
                    end
                WAIT_CORE:
                    if (core_done) begin
                        request <= 1'b0;
                        state   <= RESPOND;
                        if (access_write) begin
                            axi_bvalid <= 1'b1;
                            axi_bresp  <= core_failed ? SLVERR : response_code;
                        end else begin
                            axi_rvalid <= 1'b1;
                            axi_rresp  <= core_failed ? SLVERR : response_code;
                        end
                    end
                default:
                    // bready and rready reach only these enables
                    if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
                        axi_bvalid <= 1'b0;
                        axi_rvalid <= 1'b0;
                        state      <= IDLE;
                    end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Request and read data registers
    // -----------------------------------------------------------------------
    wire request_clk;
    wire read_clk;

    tcc_clock_gate u_request_gate (
        .clk         (axi_clk),
        .enable      (state == ADDRESS),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (request_clk)
    );

    tcc_clock_gate u_read_gate (
        .clk         (axi_clk),
        .enable      (core_done && !access_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (read_clk)
    );

    assign request_write = access_write;

    always @(posedge request_clk) begin
        request_address    <= access_write ? awaddr_port : araddr_port;
        request_write_data <= wdata_port;
        request_strobe     <= wstrb_port;
    end

    always @(posedge read_clk)
        axi_rdata <= core_failed ? 32'd0 : response_data;

endmodule
