// ---------------------------------------------------------------------------
// tcc_framer_tb.sv    framer unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_framer_tb;

    localparam LANES = 4;

    logic              clk = 1'b0;
    logic              reset = 1'b1;
    logic              header_request = 1'b0;
    logic [31:0]       header_frame = 32'd0;
    logic [15:0]       header_loads = 16'd0;
    logic              header_done;
    logic              trailer_request = 1'b0;
    logic [31:0]       trailer_clusters = 32'd0;
    logic              trailer_done;
    logic [LANES*5-1:0] lane_level;
    logic [LANES*64-1:0] lane_data;
    logic [LANES-1:0]  lane_pop;
    logic              cod_valid;
    logic              cod_last;
    logic [63:0]       cod_data;
    logic              cod_ready = 1'b0;
    logic              word_event;

    always #6 clk = ~clk;

    tcc_framer #(.LANES(LANES), .LEVEL_WIDTH(5)) dut (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .header_request   (header_request),
        .header_frame     (header_frame),
        .header_loads     (header_loads),
        .header_done      (header_done),
        .trailer_request  (trailer_request),
        .trailer_clusters (trailer_clusters),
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

    // Lane FIFOs of up to 16 words
    logic [63:0] lane_queue [LANES][$];
    int          lane_written [LANES];
    int          lane_closed [LANES][$];

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_level[l*5 +: 5] = 5'(lane_queue[l].size());
            lane_data[l*64 +: 64] = (lane_queue[l].size() > 0) ? lane_queue[l][0] : 64'hx;
        end
    end

    bit lane_push_enable = 1'b0;

    logic [LANES-1:0] pops;

    always @(posedge clk) begin
        pops = lane_pop;
        #1;
        for (int l = 0; l < LANES; l++) begin
            if (pops[l]) begin
                if (lane_queue[l].size() == 0) begin
                    $display("BENCH FAIL: pop of empty lane %0d", l);
                    errors++;
                end else
                    void'(lane_queue[l].pop_front());
            end
            if (lane_push_enable && lane_queue[l].size() < 16 && $urandom_range(0, 3) == 0) begin
                lane_queue[l].push_back({8'(l), 24'h0, 32'(lane_written[l])});
                lane_written[l]++;
            end
        end
    end

    // Output checker
    int errors = 0;
    int words = 0;
    int events = 0;
    int frames_seen = 0;
    int in_frame = 0;
    int payload_left = 0;
    int payload_lane = 0;
    int lane_next_word [LANES];
    int lane_next_sequence [LANES];
    bit lane_short [LANES];
    int frame_expected = 0;
    logic        held_valid = 1'b0;
    logic [64:0] held_word;

    always @(posedge clk) begin
        if (word_event)
            events++;
        if (!reset) begin
            // Words are held stable under backpressure
            if (held_valid && (!cod_valid || {cod_last, cod_data} !== held_word)) begin
                $display("BENCH FAIL: output word changed while stalled");
                errors++;
            end
            held_valid <= cod_valid && !cod_ready;
            held_word  <= {cod_last, cod_data};
        end
        if (!reset && cod_valid && cod_ready) begin
            words++;
            if (payload_left > 0) begin
                if (cod_last || cod_data !== {8'(payload_lane), 24'h0, 32'(lane_next_word[payload_lane])}) begin
                    $display("BENCH FAIL: payload %h, expected lane %0d word %0d", cod_data, payload_lane,
                             lane_next_word[payload_lane]);
                    errors++;
                end
                lane_next_word[payload_lane]++;
                payload_left--;
            end else if (!in_frame) begin
                if (cod_last || cod_data !== {4'b1010, 4'(LANES), 16'(frame_expected * 3), 8'h00, 32'(frame_expected + 100)}) begin
                    $display("BENCH FAIL: header %h", cod_data);
                    errors++;
                end
                in_frame = 1;
                for (int l = 0; l < LANES; l++) begin
                    lane_next_sequence[l] = 0;
                    lane_short[l] = 1'b0;
                end
            end else if (cod_data[63:60] == 4'b1100) begin
                payload_lane = cod_data[57:56];
                payload_left = cod_data[55:48];
                if (cod_last || cod_data[59:58] != 0 || payload_left < 1 || payload_left > 8 ||
                    cod_data[47:32] != lane_next_sequence[payload_lane] || cod_data[31:0] != 0) begin
                    $display("BENCH FAIL: chunk header %h", cod_data);
                    errors++;
                end
                // Only the last chunk of a lane in a frame may be short
                if (lane_short[payload_lane]) begin
                    $display("BENCH FAIL: chunk of lane %0d after a short chunk", payload_lane);
                    errors++;
                end
                lane_short[payload_lane] = (payload_left < 8);
                lane_next_sequence[payload_lane]++;
            end else begin
                if (!cod_last || cod_data !== {4'b1110, 28'h0, 32'(frame_expected * 7)}) begin
                    $display("BENCH FAIL: trailer %h last %b", cod_data, cod_last);
                    errors++;
                end
                for (int l = 0; l < LANES; l++) begin
                    int closed;
                    closed = lane_closed[l].pop_front();
                    if (lane_next_word[l] != closed) begin
                        $display("BENCH FAIL: lane %0d sent %0d of %0d words", l, lane_next_word[l], closed);
                        errors++;
                    end
                end
                in_frame = 0;
                frames_seen++;
                frame_expected++;
            end
        end
    end

    task automatic run_frame(int number, int length);
        @(posedge clk);
        #1;
        header_frame   = number + 100;
        header_loads   = number * 3;
        header_request = 1'b1;
        do @(posedge clk); while (!header_done);
        #1 header_request = 1'b0;
        lane_push_enable = 1'b1;
        repeat (length) @(posedge clk);
        #1 lane_push_enable = 1'b0;
        for (int l = 0; l < LANES; l++)
            lane_closed[l].push_back(lane_written[l]);
        trailer_clusters = number * 7;
        trailer_request  = 1'b1;
        do @(posedge clk); while (!trailer_done);
        #1 trailer_request = 1'b0;
    endtask

    int stall_mode = 0;

    always @(posedge clk) begin
        case (stall_mode)
            0: cod_ready <= 1'b1;
            1: cod_ready <= ($urandom_range(0, 1) == 0);
            default: cod_ready <= ($urandom_range(0, 7) == 0);
        endcase
    end

    initial begin
        repeat (4) @(posedge clk);
        #1 reset = 1'b0;
        for (int f = 0; f < 30; f++) begin
            stall_mode = f % 3;
            run_frame(f, (f == 4) ? 0 : $urandom_range(1, 300));
        end
        stall_mode = 0;
        repeat (20) @(posedge clk);
        if (frames_seen != 30) begin
            $display("BENCH FAIL: %0d frames seen", frames_seen);
            errors++;
        end
        if (events != words) begin
            $display("BENCH FAIL: %0d word events for %0d words", events, words);
            errors++;
        end
        $display("frames %0d words %0d", frames_seen, words);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
