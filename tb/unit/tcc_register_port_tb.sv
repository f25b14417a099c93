// ---------------------------------------------------------------------------
// tcc_register_port_tb.sv    AXI slave and register core testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_register_port_tb;

    localparam LANES = 4;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    always #6 clk = ~clk;
    always @(posedge clk) axi_clk <= ~axi_clk;

    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [15:0] axi_awaddr = 16'd0;
    logic        axi_wvalid = 1'b0;
    logic        axi_wready;
    logic [31:0] axi_wdata = 32'd0;
    logic [3:0]  axi_wstrb = 4'd0;
    logic        axi_bvalid;
    logic        axi_bready = 1'b0;
    logic [1:0]  axi_bresp;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [15:0] axi_araddr = 16'd0;
    logic        axi_rvalid;
    logic        axi_rready = 1'b0;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;

    logic        request;
    logic        request_write;
    logic [15:2] request_address;
    logic [31:0] request_write_data;
    logic [3:0]  request_strobe;
    logic        acknowledge;
    logic [1:0]  response_code;
    logic [31:0] response_data;
    logic        pause_request;
    logic        access_pending;
    logic [3:0]  status = 4'b0001;
    logic [15:0] table_loads;
    logic        table_enable;
    logic        table_write;
    logic [3:0]  table_mask;
    logic [7:0]  table_index;
    logic [31:0] table_write_data;
    logic [31:0] table_read_data;
    logic [LANES-1:0]   context_request;
    logic               context_write;
    logic [8:0]         context_address;
    logic [7:0]         context_write_data;
    logic [LANES-1:0]   context_ack = '0;
    logic [LANES*8-1:0] context_read_data;
    logic        frame_event = 1'b0;
    logic        word_event = 1'b0;

    logic [0:0]  core_reset;
    logic        core_port_reset;
    logic [0:0]  axi_reset;

    tcc_reset_pipe #(.COPIES(1), .STAGES(2)) u_core_reset (.clk(clk), .reset_n_in(rst_n), .port_reset(core_port_reset), .reset(core_reset));
    tcc_reset_pipe #(.COPIES(1), .STAGES(2)) u_axi_reset (.clk(axi_clk), .reset_n_in(axi_rst_n), .reset(axi_reset));

    tcc_axi_slave u_slave (
        .axi_clk (axi_clk), .reset (axi_reset[0]), .scan_en (1'b0),
        .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
        .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
        .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
        .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
        .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
        .request (request), .request_write (request_write), .request_address (request_address),
        .request_write_data (request_write_data), .request_strobe (request_strobe),
        .acknowledge (acknowledge), .response_code (response_code), .response_data (response_data),
        .core_reset (core_reset[0]),
        .core_reset_early (core_port_reset)
    );

    tcc_register_core #(.LANES(LANES)) u_core (
        .clk (clk), .reset (core_reset[0]), .scan_en (1'b0),
        .request (request), .request_write (request_write), .request_address (request_address),
        .request_write_data (request_write_data), .request_strobe (request_strobe),
        .acknowledge (acknowledge), .response_code (response_code), .response_data (response_data),
        .pause_request (pause_request), .access_pending (access_pending), .status (status),
        .table_loads (table_loads),
        .frame_event (frame_event), .cluster_event (1'b0), .discard_event (1'b0),
        .word_event (word_event), .stall_event (1'b0),
        .table_enable (table_enable), .table_write (table_write), .table_mask (table_mask),
        .table_index (table_index), .table_write_data (table_write_data), .table_read_data (table_read_data),
        .context_request (context_request), .context_write (context_write), .context_address (context_address),
        .context_write_data (context_write_data), .context_ack (context_ack), .context_read_data (context_read_data)
    );

    // Error table: read data is valid only in the cycle after the access
    logic [31:0] table_memory [256];
    logic [31:0] table_read_register = 32'hdead_beef;
    assign table_read_data = table_read_register;

    always @(posedge clk) begin
        table_read_register <= 32'hdead_beef;
        if (table_enable) begin
            if (table_write) begin
                for (int b = 0; b < 4; b++)
                    if (table_mask[b])
                        table_memory[table_index][8*b +: 8] <= table_write_data[8*b +: 8];
            end else
                table_read_register <= table_memory[table_index];
        end
    end

    // Lane context ports with a random response delay
    logic [7:0] context_memory [LANES][512];
    int         context_delay [LANES];
    int         context_delay_limit = 4;

    for (genvar l = 0; l < LANES; l++) begin : g_context
        logic [7:0] read_register;
        assign context_read_data[8*l +: 8] = read_register;
        always @(posedge clk) begin
            if (context_request[l] && !context_ack[l]) begin
                if (context_delay[l] >= context_delay_limit) begin
                    context_ack[l] <= 1'b1;
                    context_delay[l] = 0;
                    if (context_write)
                        context_memory[l][context_address] <= context_write_data;
                    else
                        read_register <= context_memory[l][context_address];
                end else
                    context_delay[l]++;
            end else if (!context_request[l])
                context_ack[l] <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Master
    // -----------------------------------------------------------------------
    int errors = 0;
    int ready_delay = 0;

    task automatic fail(string text);
        $display("BENCH FAIL: %s at %t", text, $time);
        errors++;
    endtask

    task automatic axi_cycle();
        @(posedge axi_clk);
        #1;
    endtask

    task automatic axi_write(input [15:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected);
        int guard = 0;
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
        axi_wvalid  = 1'b1;
        axi_wdata   = data;
        axi_wstrb   = strobe;
        do begin
            @(posedge axi_clk);
            if (axi_awready !== axi_wready)
                fail("awready and wready differ");
            guard++;
        end while (!axi_awready && guard < 200);
        #1;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_awaddr  = 16'hxxxx;
        axi_wdata   = 32'hxxxx_xxxx;
        repeat ($urandom_range(0, ready_delay)) axi_cycle();
        axi_bready = 1'b1;
        guard = 0;
        do begin
            @(posedge axi_clk);
            guard++;
        end while (!axi_bvalid && guard < 200);
        if (guard >= 200)
            fail("write got no response");
        else if (axi_bresp !== expected)
            fail($sformatf("write %h response %b, expected %b", address, axi_bresp, expected));
        #1 axi_bready = 1'b0;
        @(posedge axi_clk);
        if (axi_bvalid)
            fail("bvalid held after the handshake");
        #1;
    endtask

    task automatic axi_read(input [15:0] address, input [31:0] expected_data, input [1:0] expected);
        int guard = 0;
        axi_arvalid = 1'b1;
        axi_araddr  = address;
        do begin
            @(posedge axi_clk);
            guard++;
        end while (!axi_arready && guard < 200);
        #1;
        axi_arvalid = 1'b0;
        axi_araddr  = 16'hxxxx;
        repeat ($urandom_range(0, ready_delay)) axi_cycle();
        axi_rready = 1'b1;
        guard = 0;
        do begin
            @(posedge axi_clk);
            guard++;
        end while (!axi_rvalid && guard < 200);
        if (guard >= 200)
            fail("read got no response");
        else if (axi_rresp !== expected || axi_rdata !== expected_data)
            fail($sformatf("read %h gave %h %b, expected %h %b", address, axi_rdata, axi_rresp, expected_data, expected));
        #1 axi_rready = 1'b0;
        @(posedge axi_clk);
        if (axi_rvalid)
            fail("rvalid held after the handshake");
        #1;
    endtask

    // Valid outputs hold until their ready
    logic prior_bvalid = 1'b0;
    logic prior_rvalid = 1'b0;
    logic prior_bready = 1'b0;
    logic prior_rready = 1'b0;
    always @(posedge axi_clk) begin
        if (!axi_reset[0]) begin
            if (prior_bvalid && !prior_bready && !axi_bvalid)
                fail("bvalid dropped without bready");
            if (prior_rvalid && !prior_rready && !axi_rvalid)
                fail("rvalid dropped without rready");
        end
        prior_bvalid <= axi_bvalid;
        prior_rvalid <= axi_rvalid;
        prior_bready <= axi_bready;
        prior_rready <= axi_rready;
    end

    // No address is accepted while either reset is asserted at the slave
    always @(posedge axi_clk) begin
        if (axi_reset[0] && (axi_awready || axi_arready))
            fail("ready during the register port reset");
    end

    task automatic check_register_space();
        axi_read(16'h0000, 32'h5443_0100, OKAY);
        axi_read(16'h0002, 32'h5443_0100, OKAY);
        axi_read(16'h000c, LANES, OKAY);
        axi_read(16'h0004, {31'd0, pause_request}, OKAY);
        axi_read(16'h0008, {28'd0, status}, OKAY);
        axi_write(16'h0000, 32'h0, 4'hf, SLVERR);
        axi_write(16'h0008, 32'h0, 4'hf, SLVERR);
        axi_write(16'h0010, 32'h0, 4'hf, SLVERR);
        axi_read(16'h002c, 32'd0, DECERR);
        axi_read(16'h0ffc, 32'd0, DECERR);
        axi_write(16'h1400, 32'h0, 4'hf, DECERR);
        axi_write(16'h8000, 32'h0, 4'hf, DECERR);
        axi_read(16'hfffc, 32'd0, DECERR);
    endtask

    int loads_expected = 0;
    int rejects_expected = 0;

    initial begin
        for (int i = 0; i < 256; i++)
            table_memory[i] = 32'(i * 32'h0101_0101);
        for (int l = 0; l < LANES; l++)
            for (int i = 0; i < 512; i++)
                context_memory[l][i] = 8'(i + l);

        repeat (8) @(posedge clk);
        #1;
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        // Access in the first cycle after the resets end
        axi_read(16'h0000, 32'h5443_0100, OKAY);

        // Register space
        check_register_space();

        // CONTROL honours wstrb[0]
        axi_write(16'h0004, 32'h0, 4'he, OKAY);
        axi_read(16'h0004, 32'd1, OKAY);
        if (!pause_request) fail("pause cleared by a write without wstrb[0]");
        axi_write(16'h0004, 32'h0, 4'h1, OKAY);
        axi_read(16'h0004, 32'd0, OKAY);
        if (pause_request) fail("pause not cleared");

        // Tables refused while not paused
        status = 4'b0100;
        axi_write(16'h1014, 32'h1234_5678, 4'hf, SLVERR);
        rejects_expected++;
        axi_read(16'h1014, 32'd0, SLVERR);
        axi_write(16'h2804, 32'h0000_00aa, 4'h1, SLVERR);
        rejects_expected++;
        axi_read(16'h2804, 32'd0, SLVERR);
        if (table_memory[5] !== 32'h0505_0505) fail("refused table write landed");
        if (context_memory[1][1] !== 8'd2) fail("refused context write landed");

        // Tables while paused
        status = 4'b0001;
        axi_write(16'h1014, 32'h1234_5678, 4'hf, OKAY);
        loads_expected++;
        axi_read(16'h1014, 32'h1234_5678, OKAY);
        axi_write(16'h1014, 32'hffff_ffff, 4'b0101, OKAY);
        loads_expected++;
        axi_read(16'h1014, 32'h12ff_56ff, OKAY);
        axi_read(16'h13fc, 32'hffff_ffff, OKAY);
        for (int l = 0; l < LANES; l++) begin
            context_delay_limit = l;
            axi_write(16'h2000 + 16'h800 * l + 16'h7fc, 32'hffff_ff00 + l + 16'h50, 4'h1, OKAY);
            loads_expected++;
            axi_read(16'h2000 + 16'h800 * l + 16'h7fc, 32'h50 + l, OKAY);
            axi_read(16'h2000 + 16'h800 * l + 16'h008, 32'(2 + l), OKAY);
        end
        axi_write(16'h2004, 32'h0000_0077, 4'he, OKAY);
        loads_expected++;
        axi_read(16'h2004, 32'd1, OKAY);
        axi_read(16'h0024, loads_expected, OKAY);
        axi_read(16'h0028, rejects_expected, OKAY);
        if (table_loads !== 16'(loads_expected)) fail("table load count");

        // Counters
        repeat (3) begin
            @(posedge clk);
            #1 frame_event = 1'b1;
            @(posedge clk);
            #1 frame_event = 1'b0;
        end
        axi_read(16'h0010, 32'd3, OKAY);

        // Slow response handshakes
        ready_delay = 5;
        check_register_space();
        ready_delay = 0;

        // Read wins over a write requested in the same cycle
        @(posedge axi_clk);
        #1;
        axi_arvalid = 1'b1;
        axi_araddr  = 16'h1014;
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
        axi_awaddr  = 16'h1014;
        axi_wdata   = 32'h0bad_0bad;
        axi_wstrb   = 4'hf;
        axi_rready  = 1'b1;
        axi_bready  = 1'b1;
        begin
            int order = 0;
            int read_at = 0;
            int write_at = 0;
            for (int c = 0; c < 60; c++) begin
                @(posedge axi_clk);
                if (axi_arready) begin
                    #1 axi_arvalid = 1'b0;
                end
                if (axi_awready) begin
                    #1 axi_awvalid = 1'b0;
                    axi_wvalid = 1'b0;
                end
                if (axi_rvalid && axi_rready) begin
                    read_at = c;
                    if (axi_rdata !== 32'h12ff_56ff) fail("read did not precede the write");
                end
                if (axi_bvalid && axi_bready)
                    write_at = c;
            end
            if (read_at == 0 || write_at == 0 || read_at > write_at)
                fail("read and write order");
            axi_rready = 1'b0;
            axi_bready = 1'b0;
            loads_expected++;
        end
        axi_read(16'h1014, 32'h0bad_0bad, OKAY);

        // Register port reset alone, in mid-transaction
        axi_arvalid = 1'b1;
        axi_araddr  = 16'h0024;
        axi_cycle();
        axi_cycle();
        axi_rst_n = 1'b0;
        axi_arvalid = 1'b0;
        repeat (4) axi_cycle();
        axi_rst_n = 1'b1;
        axi_read(16'h0024, loads_expected, OKAY);
        axi_read(16'h0004, 32'd0, OKAY);

        // Core reset alone, during a slow context access: SLVERR
        context_delay_limit = 40;
        fork
            axi_read(16'h2010, 32'd0, SLVERR);
            begin
                repeat (12) @(posedge clk);
                #1 rst_n = 1'b0;
                repeat (8) @(posedge clk);
                #1 rst_n = 1'b1;
            end
        join
        context_delay_limit = 2;
        // Core state cleared, register port kept running
        axi_read(16'h0004, 32'd1, OKAY);
        axi_read(16'h0024, 32'd0, OKAY);
        axi_read(16'h0010, 32'd0, OKAY);

        // Core reset with an idle port, then an access as it ends
        @(posedge clk);
        #1 rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #1 rst_n = 1'b1;
        axi_read(16'h0000, 32'h5443_0100, OKAY);

        // No address accepted while the core is in reset, once the reset
        // has passed its pipeline and the slave's port registers
        @(posedge axi_clk);
        #1 rst_n = 1'b0;
        axi_arvalid = 1'b1;
        axi_araddr  = 16'h0000;
        begin
            int accepted = 0;
            repeat (6) @(posedge clk);
            for (int c = 0; c < 6; c++) begin
                @(posedge clk);
                if (axi_arready)
                    accepted++;
            end
            if (accepted != 0) fail("address accepted during the core reset");
        end
        #1 rst_n = 1'b1;
        if (!core_reset[0]) fail("core reset ended early");
        axi_rready = 1'b1;
        begin
            int guard = 0;
            while (!(axi_rvalid) && guard < 100) begin
                @(posedge axi_clk);
                if (axi_arready) begin
                    #1 axi_arvalid = 1'b0;
                end
                guard++;
            end
            @(posedge axi_clk);
            #1 axi_rready = 1'b0;
        end

        // Both resets together, then an access as they end
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        axi_read(16'h0004, 32'd1, OKAY);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
