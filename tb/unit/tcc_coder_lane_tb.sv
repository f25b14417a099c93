// ---------------------------------------------------------------------------
// tcc_coder_lane_tb.sv    coder lane unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_coder_lane_tb;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------
    localparam MAX_OPS   = 16384;
    localparam MAX_WORDS = 4096;

    string       case_name = "random";
    int unsigned seed = 1;
    int unsigned gap_percent = 20;
    int unsigned stall_percent = 30;
    int unsigned reset_at = 0;

    // -----------------------------------------------------------------------
    // Device
    // -----------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        bin_valid = 1'b0;
    logic        bin_ready;
    logic        bin_bypass = 1'b0;
    logic [1:0]  bin_count = 2'd1;
    logic [1:0]  bin_values = 2'd0;
    logic [8:0]  bin_context = 9'd0;
    logic        bin_last = 1'b0;
    logic        restart = 1'b0;
    logic        flush = 1'b0;
    logic        flush_done;
    logic        init_busy;
    logic        cluster_done;
    logic        word_valid;
    logic [63:0] word_data;
    logic        word_pop = 1'b0;
    logic [3:0]  word_count;
    logic        context_request = 1'b0;
    logic        context_write = 1'b0;
    logic [8:0]  context_address = 9'd0;
    logic [7:0]  context_write_data = 8'd0;
    logic        context_ack;
    logic [7:0]  context_read_data;

    always #6 clk = ~clk;

    tcc_coder_lane #(.LANE(0)) dut (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .bin_valid          (bin_valid),
        .bin_ready          (bin_ready),
        .bin_bypass         (bin_bypass),
        .bin_count          (bin_count),
        .bin_values         (bin_values),
        .bin_context        (bin_context),
        .bin_last           (bin_last),
        .restart            (restart),
        .flush              (flush),
        .flush_done         (flush_done),
        .init_busy          (init_busy),
        .cluster_done       (cluster_done),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_pop           (word_pop),
        .word_count         (word_count),
        .context_request    (context_request),
        .context_write      (context_write),
        .context_address    (context_address),
        .context_write_data (context_write_data),
        .context_ack        (context_ack),
        .context_read_data  (context_read_data)
    );

    // -----------------------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------------------
    logic [31:0] ops [0:MAX_OPS-1];
    logic [63:0] expect_words [0:MAX_WORDS-1];
    logic [31:0] meta [0:3];
    logic [15:0] lane_bins [0:MAX_OPS-1];
    int          op_total;
    int          word_total;

    int errors = 0;
    int cycle = 0;
    int popped = 0;
    int frame_popped = 0;
    int clusters_sent = 0;
    int clusters_seen = 0;
    bit checking = 1'b1;

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endtask

    // The model's lane case lists single bins of one frame.
    task automatic load_vectors();
        if (case_name == "contexts") begin
            $readmemh("tests/cases/lane_contexts/meta.hex", meta);
            $readmemh("tests/cases/lane_contexts/bins.hex", lane_bins);
            $readmemh("tests/cases/lane_contexts/expect.hex", expect_words);
            op_total = meta[0] + 1;
            word_total = meta[1];
            for (int i = 0; i < meta[0]; i++) begin
                ops[i] = {4'd0, lane_bins[i][15], lane_bins[i][14], 2'd1, lane_bins[i][13], 14'd0, lane_bins[i][8:0]};
            end
            ops[meta[0]] = {4'd1, 12'd0, meta[1][15:0]};
        end else begin
            $readmemh("tests/cases/lane_random/meta.hex", meta);
            $readmemh("tests/cases/lane_random/ops.hex", ops);
            $readmemh("tests/cases/lane_random/expect.hex", expect_words);
            op_total = meta[0];
            word_total = meta[1];
        end
    endtask

    // -----------------------------------------------------------------------
    // Word consumer
    // -----------------------------------------------------------------------
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && checking) begin
            if (word_pop && word_valid) begin
                if (popped >= word_total)
                    fail($sformatf("extra word %016h", word_data));
                else if (word_data !== expect_words[popped])
                    fail($sformatf("word %0d is %016h, expected %016h", popped, word_data, expect_words[popped]));
                popped <= popped + 1;
                frame_popped <= frame_popped + 1;
            end
            if (cluster_done)
                clusters_seen <= clusters_seen + 1;
            if (word_count > 4'd8)
                fail("word count above 8");
            if (word_valid !== (word_count != 4'd0))
                fail("word_valid disagrees with word_count");
        end
        word_pop <= ($urandom_range(99) >= stall_percent);
    end

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------
    task automatic step(input int count = 1);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic wait_init(input int limit);
        int waited = 0;
        while (init_busy) begin
            step();
            waited++;
            if (waited > limit) begin
                fail("initialization does not end");
                return;
            end
        end
    endtask

    // Four-phase context access
    task automatic access(input bit write, input logic [8:0] address, input logic [7:0] data, output logic [7:0] read);
        int waited = 0;
        context_request    = 1'b1;
        context_write      = write;
        context_address    = address;
        context_write_data = data;
        while (!context_ack) begin
            step();
            if (++waited > 50) begin
                fail("context access not acknowledged");
                break;
            end
        end
        read = context_read_data;
        context_request = 1'b0;
        waited = 0;
        while (context_ack) begin
            step();
            if (++waited > 50) begin
                fail("acknowledge does not fall");
                break;
            end
        end
    endtask

    task automatic send_bin(input logic [31:0] op);
        while ($urandom_range(99) < gap_percent)
            step();
        bin_valid   = 1'b1;
        bin_last    = op[27];
        bin_bypass  = op[26];
        bin_count   = op[25:24];
        bin_values  = op[23:22];
        bin_context = op[8:0];
        do step(); while (!bin_ready_seen);
        bin_valid   = 1'b0;
        bin_last    = $urandom_range(1);
        bin_values  = $urandom_range(3);
        if (op[27])
            clusters_sent++;
    endtask

    // Sampled on the edge, so a bin counts as taken when bin_ready was high.
    bit bin_ready_seen;
    always @(posedge clk)
        bin_ready_seen <= bin_valid && bin_ready;

    task automatic end_frame(input int words);
        int waited = 0;
        logic saw_done_early = 1'b0;
        step(2 + $urandom_range(5));
        flush = 1'b1;
        step();
        flush = 1'b0;
        while (!(flush_done && word_count == 4'd0)) begin
            step();
            if (++waited > 20000) begin
                fail("flush does not complete");
                break;
            end
        end
        if (frame_popped != words)
            fail($sformatf("frame has %0d words, expected %0d", frame_popped, words));
        step(3);
        if (word_count != 4'd0 || !flush_done)
            fail("lane changed after its flush completed");
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    int frames;
    int op_index;
    int reset_cycles;
    logic [7:0] value;

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($urandom(seed));
        load_vectors();

        // A reset cut into traffic, then a full run from a second reset
        if (reset_at != 0) begin
            checking = 1'b0;
            step(10);
            reset = 1'b0;
            wait_init(1100);
            restart = 1'b1;
            step();
            restart = 1'b0;
            fork
                begin
                    for (int i = 0; i < 400 && ops[i][31:28] == 4'd0; i++)
                        send_bin(ops[i]);
                end
                step(reset_at);
            join_any
            disable fork;
            bin_valid = 1'b0;
            checking = 1'b1;
        end

        reset = 1'b1;
        step(8);
        if (bin_ready || word_valid || flush_done || context_ack)
            fail("control output active during reset");
        reset = 1'b0;
        reset_cycles = 0;
        while (init_busy) begin
            step();
            reset_cycles++;
        end
        if (reset_cycles < 1024 || reset_cycles > 1030)
            fail($sformatf("initialization after reset took %0d cycles", reset_cycles));
        popped = 0;
        clusters_seen = 0;

        frames = 0;
        op_index = 0;
        while (op_index < op_total) begin
            // Pause: context accesses for the next frame
            while (ops[op_index][31:28] == 4'd2 || ops[op_index][31:28] == 4'd3) begin
                access(ops[op_index][31:28] == 4'd2, ops[op_index][16:8], ops[op_index][7:0], value);
                if (ops[op_index][31:28] == 4'd3 && value !== ops[op_index][7:0])
                    fail($sformatf("context %0d reads %02h, expected %02h", ops[op_index][16:8], value, ops[op_index][7:0]));
                op_index++;
            end

            // Frame
            restart = 1'b1;
            step();
            restart = 1'b0;
            frame_popped = 0;
            if (!init_busy)
                fail("no background initialization after restart");
            while (ops[op_index][31:28] == 4'd0) begin
                send_bin(ops[op_index]);
                op_index++;
            end
            end_frame(ops[op_index][15:0]);
            op_index++;
            frames++;
            wait_init(600);
        end

        if (popped != word_total)
            fail($sformatf("%0d words popped, expected %0d", popped, word_total));
        if (clusters_seen != clusters_sent)
            fail($sformatf("%0d clusters done, expected %0d", clusters_seen, clusters_sent));
        $display("FIGURE cycles %0d", cycle);
        $display("%0d frames, %0d words checked", frames, popped);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(12 * 400000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
