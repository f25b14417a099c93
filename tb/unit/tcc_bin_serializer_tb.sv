// ---------------------------------------------------------------------------
// tcc_bin_serializer_tb.sv    bin serializer unit testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tcc_bin_serializer_tb;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        rec_valid = 1'b0;
    logic [1:0]  rec_mode;
    logic [8:0]  rec_track;
    logic [8:0]  rec_row_symbol;
    logic        rec_region;
    logic [15:0] rec_pad_symbol;
    logic [15:0] rec_time_symbol;
    logic [11:0] rec_qtot;
    logic [9:0]  rec_qmax;
    logic [3:0]  rec_sigma_pad;
    logic [3:0]  rec_sigma_time;
    logic        rec_credit;
    logic        bin_valid;
    logic        bin_ready = 1'b0;
    logic        bin_bypass;
    logic [1:0]  bin_count;
    logic [1:0]  bin_values;
    logic [8:0]  bin_context;
    logic        bin_last;
    logic        idle;

    always #6 clk = ~clk;

    tcc_bin_serializer dut (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .rec_valid      (rec_valid),
        .rec_mode       (rec_mode),
        .rec_track      (rec_track),
        .rec_row_symbol (rec_row_symbol),
        .rec_region     (rec_region),
        .rec_pad_symbol (rec_pad_symbol),
        .rec_time_symbol(rec_time_symbol),
        .rec_qtot       (rec_qtot),
        .rec_qmax       (rec_qmax),
        .rec_sigma_pad  (rec_sigma_pad),
        .rec_sigma_time (rec_sigma_time),
        .rec_credit     (rec_credit),
        .bin_valid      (bin_valid),
        .bin_ready      (bin_ready),
        .bin_bypass     (bin_bypass),
        .bin_count      (bin_count),
        .bin_values     (bin_values),
        .bin_context    (bin_context),
        .bin_last       (bin_last),
        .idle           (idle)
    );

    // Reference binarization
    typedef struct packed {
        logic       bypass;
        logic       value;
        logic [8:0] address;
        logic       last;
    } bin_t;

    bin_t expected[$];
    int   errors = 0;
    int   bins_seen = 0;
    int   beats = 0;
    int   records_done = 0;

    function automatic void put(logic bypass, logic value, int region, int kind, int index);
        bin_t b;
        b.bypass  = bypass;
        b.value   = value;
        if (kind == 5 || kind == 7 || kind == 11)
            kind -= 1;
        b.address = {region[0], kind[3:0], (index > 3) ? 4'd3 : index[3:0]};
        b.last    = 1'b0;
        expected.push_back(b);
    endfunction

    function automatic void unsigned_eg(int region, int kind, int order, int value);
        int index = 0;
        while (value >= (1 << order)) begin
            put(1'b0, 1'b1, region, kind, index);
            value -= 1 << order;
            order += 1;
            index += 1;
        end
        put(1'b0, 1'b0, region, kind, index);
        while (order > 0) begin
            order -= 1;
            put(1'b1, (value >> order) & 1, region, kind, 0);
        end
    endfunction

    function automatic void signed_eg(int region, int kind, int order, int value);
        unsigned_eg(region, kind, order, (value < 0) ? -value : value);
        if (value != 0)
            put(1'b1, value < 0, region, kind, 0);
    endfunction

    function automatic void reference();
        int region = rec_region;
        put(1'b0, rec_mode != 0, 0, 0, 0);
        if (rec_mode != 0) begin
            put(1'b0, rec_mode == 1, 0, 1, 0);
            for (int bit_index = 8; bit_index >= 0; bit_index--)
                put(1'b1, rec_track[bit_index], 0, 2, 0);
        end
        signed_eg(0, 3, 0, $signed(rec_row_symbol));
        if (rec_mode == 2) begin
            signed_eg(region, 4, 0, $signed(rec_pad_symbol));
            signed_eg(region, 5, 0, $signed(rec_time_symbol));
        end else begin
            signed_eg(region, 6, 3, $signed(rec_pad_symbol));
            signed_eg(region, 7, 3, $signed(rec_time_symbol));
        end
        unsigned_eg(region, 8, 4, rec_qtot);
        unsigned_eg(region, 9, 3, rec_qmax);
        unsigned_eg(region, 10, 0, rec_sigma_pad);
        unsigned_eg(region, 11, 0, rec_sigma_time);
        expected[$].last = 1'b1;
    endfunction

    // Stimulus values
    function automatic logic [15:0] pick16();
        case ($urandom_range(0, 7))
            0: return 16'h8000;
            1: return 16'h7fff;
            2: return 16'h0000;
            3: return 16'(-$urandom_range(1, 20));
            4: return 16'($urandom_range(1, 20));
            default: return 16'($urandom);
        endcase
    endfunction

    function automatic logic [8:0] pick9();
        case ($urandom_range(0, 5))
            0: return 9'h100;
            1: return 9'h0ff;
            2: return 9'h000;
            3: return 9'h1ff;
            default: return 9'($urandom);
        endcase
    endfunction

    // Checker
    always @(posedge clk) begin
        if (!reset && bin_valid && bin_ready) begin
            bin_t b;
            beats++;
            if (expected.size() < bin_count || bin_count == 0) begin
                $display("BENCH FAIL: unexpected bin beat");
                errors++;
            end else begin
                for (int n = 0; n < bin_count; n++) begin
                    b = expected.pop_front();
                    bins_seen++;
                    if (b.bypass !== bin_bypass || b.value !== bin_values[1 - n] ||
                        (!b.bypass && b.address !== bin_context) ||
                        (b.last !== (bin_last && n == bin_count - 1))) begin
                        $display("BENCH FAIL: bin %0d got bypass %b value %b context %h last %b, expected %b %b %h %b",
                                 bins_seen, bin_bypass, bin_values[1 - n], bin_context, bin_last,
                                 b.bypass, b.value, b.address, b.last);
                        errors++;
                    end
                end
                // A single bypass bin must not be followed by another bypass bin of the record
                if (bin_bypass && bin_count == 1 && !bin_last && expected.size() > 0 && expected[0].bypass) begin
                    $display("BENCH FAIL: bypass bins not paired");
                    errors++;
                end
                if (bin_last)
                    records_done++;
            end
        end
    end

    // Credit-limited source
    int credits = 4;
    int pushed = 0;
    int target = 0;

    always @(posedge clk) begin
        if (rec_credit)
            credits++;
    end

    task automatic push_record();
        rec_mode        = ($urandom_range(0, 2));
        rec_track       = 9'($urandom);
        rec_row_symbol  = pick9();
        rec_region      = $urandom_range(0, 1);
        rec_pad_symbol  = pick16();
        rec_time_symbol = pick16();
        rec_qtot        = ($urandom_range(0, 3) == 0) ? 12'hfff : 12'($urandom);
        rec_qmax        = ($urandom_range(0, 3) == 0) ? 10'h3ff : 10'($urandom_range(0, 40));
        rec_sigma_pad   = 4'($urandom);
        rec_sigma_time  = ($urandom_range(0, 3) == 0) ? 4'hf : 4'd0;
        reference();
        rec_valid = 1'b1;
        credits--;
        pushed++;
    endtask

    int cycles_busy;

    initial begin
        repeat (4) @(posedge clk);
        #1 reset = 1'b0;

        // Burst with the lane always ready: no bubble allowed
        bin_ready = 1'b1;
        target = 400;
        cycles_busy = 0;
        while (pushed < target) begin
            @(posedge clk);
            #1 rec_valid = 1'b0;
            if (credits > 0)
                push_record();
        end
        @(posedge clk);
        #1 rec_valid = 1'b0;
        while (!idle) begin
            @(posedge clk);
            #1;
        end

        // Random lane stalls and gaps in the source
        while (pushed < 1200) begin
            @(posedge clk);
            #1 rec_valid = 1'b0;
            bin_ready = ($urandom_range(0, 3) != 0);
            if (credits > 0 && $urandom_range(0, 2) == 0)
                push_record();
        end
        @(posedge clk);
        #1 rec_valid = 1'b0;
        bin_ready = 1'b1;
        while (!idle) @(posedge clk);
        repeat (4) @(posedge clk);

        if (records_done != pushed || expected.size() != 0) begin
            $display("BENCH FAIL: %0d records pushed, %0d completed", pushed, records_done);
            errors++;
        end
        if (credits != 4) begin
            $display("BENCH FAIL: credits %0d after drain", credits);
            errors++;
        end
        $display("records %0d bins %0d beats %0d", records_done, bins_seen, beats);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // No bubble while records are held and the lane is ready
    logic prior_present;
    int   bubbles = 0;
    always @(posedge clk) begin
        if (!reset && bin_ready && prior_present && !bin_valid) begin
            bubbles++;
            $display("BENCH FAIL: bubble at %t", $time);
            errors++;
        end
        prior_present <= dut.record_present;
    end

    initial begin
        #5000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
