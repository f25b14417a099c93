// ---------------------------------------------------------------------------
// tcc_bin_serializer.v    symbol records to coder lane bins
// ---------------------------------------------------------------------------
module tcc_bin_serializer #(
    parameter RECORD_DEPTH = 4
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        rec_valid,
    input  wire [1:0]  rec_mode,
    input  wire [8:0]  rec_track,
    input  wire [8:0]  rec_row_symbol,
    input  wire        rec_region,
    input  wire [15:0] rec_pad_symbol,
    input  wire [15:0] rec_time_symbol,
    input  wire [11:0] rec_qtot,
    input  wire [9:0]  rec_qmax,
    input  wire [3:0]  rec_sigma_pad,
    input  wire [3:0]  rec_sigma_time,
    output reg         rec_credit,

    output reg         bin_valid,
    input  wire        bin_ready,
    output reg         bin_bypass,
    output reg  [1:0]  bin_count,
    output reg  [1:0]  bin_values,
    output reg  [8:0]  bin_context,
    output reg         bin_last,

    output wire        idle
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------
    function integer index_width;
        input integer depth;
        integer i;
        begin
            index_width = 1;
            for (i = 2; i < depth; i = i * 2)
                index_width = index_width + 1;
        end
    endfunction

    localparam POINTER_WIDTH = index_width(RECORD_DEPTH);
    localparam COUNT_WIDTH   = index_width(RECORD_DEPTH + 1);
    localparam [POINTER_WIDTH-1:0] LAST_SLOT = RECORD_DEPTH - 1;

    localparam MODE_UNTAGGED = 2'd0;
    localparam MODE_FIRST    = 2'd1;
    localparam MODE_PREDICT  = 2'd2;

    localparam PHASE_PREFIX  = 1'b0;
    localparam PHASE_SUFFIX  = 1'b1;

    // Position of the highest one; the value is never zero.
    function [3:0] leading_one;
        input [15:0] value;
        integer i;
        begin
            leading_one = 4'd0;
            for (i = 1; i < 16; i = i + 1)
                if (value[i])
                    leading_one = i[3:0];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Exp-Golomb preparation on entry
    // -----------------------------------------------------------------------
    // w = |v| + 2^k: the prefix has leading_one(w) - k ones and a zero, the
    // suffix is w below its leading one.
    wire        predicted      = (rec_mode == MODE_PREDICT);

    wire [8:0]  row_magnitude  = rec_row_symbol[8] ? (9'd0 - rec_row_symbol) : rec_row_symbol;
    wire [15:0] pad_magnitude  = rec_pad_symbol[15] ? (16'd0 - rec_pad_symbol) : rec_pad_symbol;
    wire [15:0] time_magnitude = rec_time_symbol[15] ? (16'd0 - rec_time_symbol) : rec_time_symbol;
    wire [15:0] residual_base  = predicted ? 16'd1 : 16'd8;

    wire [8:0]  row_word       = row_magnitude + 9'd1;
    wire [15:0] pad_word       = pad_magnitude + residual_base;
    wire [15:0] time_word      = time_magnitude + residual_base;
    wire [12:0] qtot_word      = {1'b0, rec_qtot} + 13'd16;
    wire [10:0] qmax_word      = {1'b0, rec_qmax} + 11'd8;
    wire [4:0]  sigma_pad_word = {1'b0, rec_sigma_pad} + 5'd1;
    wire [4:0]  sigma_time_word = {1'b0, rec_sigma_time} + 5'd1;

    wire [3:0]  sigma_pad_length  = leading_one({11'd0, sigma_pad_word});
    wire [3:0]  sigma_time_length = leading_one({11'd0, sigma_time_word});

    wire [118:0] entry_in = {
        rec_mode,
        rec_track,
        rec_region,
        row_word,
        leading_one({7'd0, row_word}),
        |rec_row_symbol,
        rec_row_symbol[8],
        pad_word,
        leading_one(pad_word),
        |rec_pad_symbol,
        rec_pad_symbol[15],
        time_word,
        leading_one(time_word),
        |rec_time_symbol,
        rec_time_symbol[15],
        qtot_word,
        leading_one({3'd0, qtot_word}),
        qmax_word,
        leading_one({5'd0, qmax_word}),
        sigma_pad_word,
        sigma_pad_length[2:0],
        sigma_time_word,
        sigma_time_length[2:0]
    };

    // -----------------------------------------------------------------------
    // Record FIFO
    // -----------------------------------------------------------------------
    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [COUNT_WIDTH-1:0]   record_count;
    wire [119*RECORD_DEPTH-1:0] entries;
    wire                     record_pop;
    wire                     record_present = (record_count != {COUNT_WIDTH{1'b0}});

    genvar slot;
    generate
        for (slot = 0; slot < RECORD_DEPTH; slot = slot + 1) begin : g_slot
            wire         slot_clk;
            reg  [118:0] entry;

            tcc_clock_gate u_gate (
                .clk         (clk),
                .enable      (rec_valid && (write_pointer == slot[POINTER_WIDTH-1:0])),
                .test_enable (scan_en),
                .reset       (reset),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                entry <= entry_in;

            assign entries[119*slot +: 119] = entry;
        end
    endgenerate

    wire pointer_clk;

    tcc_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (rec_valid || record_pop),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (reset) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer  <= {POINTER_WIDTH{1'b0}};
            record_count  <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (rec_valid)
                write_pointer <= (write_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            if (record_pop)
                read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            if (rec_valid && !record_pop)
                record_count <= record_count + 1'b1;
            else if (record_pop && !rec_valid)
                record_count <= record_count - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset)
            rec_credit <= 1'b0;
        else
            rec_credit <= record_pop;
    end

    // -----------------------------------------------------------------------
    // Head record fields
    // -----------------------------------------------------------------------
    wire [118:0] head = entries[119*read_pointer +: 119];

    wire [1:0]  head_mode           = head[118:117];
    wire [8:0]  head_track          = head[116:108];
    wire        head_region         = head[107];
    wire [8:0]  head_row_word       = head[106:98];
    wire [3:0]  head_row_length     = head[97:94];
    wire        head_row_nonzero    = head[93];
    wire        head_row_negative   = head[92];
    wire [15:0] head_pad_word       = head[91:76];
    wire [3:0]  head_pad_length     = head[75:72];
    wire        head_pad_nonzero    = head[71];
    wire        head_pad_negative   = head[70];
    wire [15:0] head_time_word      = head[69:54];
    wire [3:0]  head_time_length    = head[53:50];
    wire        head_time_nonzero   = head[49];
    wire        head_time_negative  = head[48];
    wire [12:0] head_qtot_word      = head[47:35];
    wire [3:0]  head_qtot_length    = head[34:31];
    wire [10:0] head_qmax_word      = head[30:20];
    wire [3:0]  head_qmax_length    = head[19:16];
    wire [4:0]  head_sigma_pad_word = head[15:11];
    wire [2:0]  head_sigma_pad_length = head[10:8];
    wire [4:0]  head_sigma_time_word = head[7:3];
    wire [2:0]  head_sigma_time_length = head[2:0];

    // -----------------------------------------------------------------------
    // Position within the record
    // -----------------------------------------------------------------------
    reg  [3:0] kind;
    reg        phase;
    reg  [3:0] prefix_index;
    reg  [4:0] suffix_remaining;

    // Symbol of the current kind
    reg        symbol_flag;
    reg        symbol_flag_value;
    reg  [15:0] symbol_word;
    reg  [3:0] symbol_length;
    reg  [2:0] symbol_order;
    reg        symbol_signed;
    reg        symbol_nonzero;
    reg        symbol_negative;

    always @(*) begin
        symbol_flag       = 1'b0;
        symbol_flag_value = 1'b0;
        symbol_word       = 16'd0;
        symbol_length     = 4'd0;
        symbol_order      = 3'd0;
        symbol_signed     = 1'b0;
        symbol_nonzero    = 1'b0;
        symbol_negative   = 1'b0;
        case (kind)
            4'd0: begin
                symbol_flag       = 1'b1;
                symbol_flag_value = (head_mode != MODE_UNTAGGED);
            end
            4'd1: begin
                symbol_flag       = 1'b1;
                symbol_flag_value = (head_mode == MODE_FIRST);
            end
            4'd2: begin
                symbol_word       = {7'd0, head_track};
            end
            4'd3: begin
                symbol_word       = {7'd0, head_row_word};
                symbol_length     = head_row_length;
                symbol_signed     = 1'b1;
                symbol_nonzero    = head_row_nonzero;
                symbol_negative   = head_row_negative;
            end
            4'd4, 4'd6: begin
                symbol_word       = head_pad_word;
                symbol_length     = head_pad_length;
                symbol_order      = (kind == 4'd6) ? 3'd3 : 3'd0;
                symbol_signed     = 1'b1;
                symbol_nonzero    = head_pad_nonzero;
                symbol_negative   = head_pad_negative;
            end
            4'd5, 4'd7: begin
                symbol_word       = head_time_word;
                symbol_length     = head_time_length;
                symbol_order      = (kind == 4'd7) ? 3'd3 : 3'd0;
                symbol_signed     = 1'b1;
                symbol_nonzero    = head_time_nonzero;
                symbol_negative   = head_time_negative;
            end
            4'd8: begin
                symbol_word       = {3'd0, head_qtot_word};
                symbol_length     = head_qtot_length;
                symbol_order      = 3'd4;
            end
            4'd9: begin
                symbol_word       = {5'd0, head_qmax_word};
                symbol_length     = head_qmax_length;
                symbol_order      = 3'd3;
            end
            4'd10: begin
                symbol_word       = {11'd0, head_sigma_pad_word};
                symbol_length     = {1'b0, head_sigma_pad_length};
            end
            default: begin
                symbol_word       = {11'd0, head_sigma_time_word};
                symbol_length     = {1'b0, head_sigma_time_length};
            end
        endcase
    end

    // Suffix bits in coding order, low bit last: the sign follows the suffix.
    wire        symbol_sign     = symbol_signed && symbol_nonzero;
    wire [16:0] suffix_word     = symbol_sign ? {symbol_word, symbol_negative} : {1'b0, symbol_word};
    wire [4:0]  suffix_length   = {1'b0, symbol_length} + {4'd0, symbol_sign};
    wire        prefix_last     = symbol_flag || (prefix_index == symbol_length - {1'b0, symbol_order});
    wire        prefix_value    = prefix_last ? symbol_flag_value : 1'b1;
    wire        region          = (kind >= 4'd4) && head_region;

    // Time shares the pad contexts and sigma time the sigma pad contexts;
    // prefix bins from the fourth on share one context.
    wire        shared_kind     = (kind == 4'd5) || (kind == 4'd7) || (kind == 4'd11);
    wire [3:0]  context_kind    = {kind[3:1], kind[0] && !shared_kind};
    wire [3:0]  context_index   = (prefix_index > 4'd3) ? 4'd3 : prefix_index;

    wire        suffix_pair     = (suffix_remaining >= 5'd2);
    wire [4:0]  suffix_first    = suffix_remaining - 5'd1;
    wire [4:0]  suffix_second   = suffix_remaining - 5'd2;

    // Next kind present in the record's mode
    reg  [3:0] next_kind;

    always @(*) begin
        case (kind)
            4'd0:    next_kind = (head_mode == MODE_UNTAGGED) ? 4'd3 : 4'd1;
            4'd3:    next_kind = (head_mode == MODE_PREDICT) ? 4'd4 : 4'd6;
            4'd5:    next_kind = 4'd8;
            default: next_kind = kind + 4'd1;
        endcase
    end

    wire symbol_done = (phase == PHASE_PREFIX) ? (prefix_last && (symbol_flag || suffix_length == 5'd0))
                                               : (suffix_remaining <= 5'd2);
    wire record_done = symbol_done && (kind == 4'd11);

    // -----------------------------------------------------------------------
    // Bin register
    // -----------------------------------------------------------------------
    wire advance = !bin_valid || bin_ready;
    wire emit    = advance && record_present;

    assign record_pop = emit && record_done;
    assign idle       = !record_present && !bin_valid;

    wire state_clk;

    tcc_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (record_present || bin_valid),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (reset) begin
            bin_valid        <= 1'b0;
            kind             <= 4'd0;
            phase            <= PHASE_PREFIX;
            prefix_index     <= 4'd0;
            suffix_remaining <= 5'd0;
        end else if (advance) begin
            bin_valid <= record_present;
            if (record_present) begin
                // Only the track starts in the suffix phase, with its nine bits
                if (symbol_done) begin
                    kind             <= record_done ? 4'd0 : next_kind;
                    phase            <= (next_kind == 4'd2) && !record_done;
                    prefix_index     <= 4'd0;
                    suffix_remaining <= 5'd9;
                end else if (phase == PHASE_PREFIX) begin
                    if (prefix_last) begin
                        phase            <= PHASE_SUFFIX;
                        suffix_remaining <= suffix_length;
                    end else begin
                        prefix_index     <= prefix_index + 4'd1;
                    end
                end else begin
                    suffix_remaining <= suffix_remaining - 5'd2;
                end
            end
        end
    end

    always @(posedge state_clk) begin
        if (emit) begin
            bin_last    <= record_done;
            bin_context <= {region, context_kind, context_index};
            if (phase == PHASE_PREFIX) begin
                bin_bypass <= 1'b0;
                bin_count  <= 2'd1;
                bin_values <= {prefix_value, 1'b0};
            end else begin
                bin_bypass <= 1'b1;
                bin_count  <= suffix_pair ? 2'd2 : 2'd1;
                bin_values <= {suffix_word[suffix_first], suffix_pair && suffix_word[suffix_second]};
            end
        end
    end

endmodule
