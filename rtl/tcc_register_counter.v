// ---------------------------------------------------------------------------
// tcc_register_counter.v    wrapping 32-bit event counter
// ---------------------------------------------------------------------------
module tcc_register_counter (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        count_enable,
    output reg  [31:0] count
);

    wire count_clk;

    tcc_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (reset)
            count <= 32'd0;
        else
            count <= count + 32'd1;
    end

endmodule
