// ---------------------------------------------------------------------------
// tcc_front_end.v    cluster input skid buffer and issue head
// ---------------------------------------------------------------------------

module tcc_front_end (
  input           clk,
  input           reset,
  input           test_enable,

  // Cluster input port
  input           clu_valid,
  input           clu_frame,
  input  [79 : 0] clu_data,
  output          clu_ready,

  // Frame control
  input           input_enable,
  input           head_consume,
  input           head_discard,

  // Track loop
  input           head_issue,

  // Head word
  output          head_valid,
  output          head_frame,
  output [79 : 0] head_data
);

  localparam DEPTH       = 3;
  localparam COUNT_WIDTH = 2;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  reg           port_valid;
  reg           port_ready;
  reg           port_frame;
  reg  [79 : 0] port_data;
  reg           ready;
  wire          port_clk;

  assign clu_ready = ready;

  tcc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (test_enable),
    .reset       (reset),
    .gated_clk   (port_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= clu_valid;
      port_ready <= ready;
    end
  end

  always @(posedge port_clk) begin
    port_frame <= clu_frame;
    port_data  <= clu_data;
  end

  // A word was taken at the last edge when valid and ready were both high.
  wire arrived = port_valid & port_ready;

  // ------------------------------------------------------------------------
  // Buffer with read and write pointers
  // ------------------------------------------------------------------------

  // Words stay in their entry until taken, so the late pop from the frame
  // control and the track loop reaches only the pointers and the count, not
  // the enables of every entry.
  reg  [COUNT_WIDTH - 1 : 0] count;
  reg  [COUNT_WIDTH - 1 : 0] read_pointer;
  reg  [COUNT_WIDTH - 1 : 0] write_pointer;
  wire                       pop = head_consume | head_discard | head_issue;
  wire                       head_present = (count != 0);
  wire                       take = pop & head_present;
  wire [COUNT_WIDTH - 1 : 0] count_kept = count - {{(COUNT_WIDTH - 1){1'b0}}, take};
  wire [COUNT_WIDTH - 1 : 0] count_next = count_kept + {{(COUNT_WIDTH - 1){1'b0}}, arrived};
  wire [COUNT_WIDTH - 1 : 0] read_next  = (read_pointer == DEPTH - 1) ? {COUNT_WIDTH{1'b0}} : read_pointer + 1'b1;
  wire [COUNT_WIDTH - 1 : 0] write_next = (write_pointer == DEPTH - 1) ? {COUNT_WIDTH{1'b0}} : write_pointer + 1'b1;
  wire                       buffer_clk;

  tcc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (arrived),
    .test_enable (test_enable),
    .reset       (reset),
    .gated_clk   (buffer_clk)
  );

  // Ready is withheld while the buffer could not hold the word in the
  // capture register and one more taken at the next edge.
  always @(posedge clk) begin
    if (reset) begin
      count         <= {COUNT_WIDTH{1'b0}};
      read_pointer  <= {COUNT_WIDTH{1'b0}};
      write_pointer <= {COUNT_WIDTH{1'b0}};
      ready         <= 1'b0;
    end else begin
      count <= count_next;
      ready <= input_enable & ({1'b0, count_next} + {2'b00, ready} < DEPTH);
      if (take) begin
        read_pointer <= read_next;
      end
      if (arrived) begin
        write_pointer <= write_next;
      end
    end
  end

  genvar index;

  wire [80 : 0] entries [0 : DEPTH - 1];

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : slot
      reg [80 : 0] entry;

      always @(posedge buffer_clk) begin
        if (write_pointer == index) begin
          entry <= {port_frame, port_data};
        end
      end

      assign entries[index] = entry;
    end
  endgenerate

  wire [80 : 0] head = entries[read_pointer];

  assign head_valid = head_present;
  assign head_frame = head[80];
  assign head_data  = head[79 : 0];

endmodule
