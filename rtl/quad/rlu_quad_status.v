// Queue status events

module rlu_quad_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [15:0] nonempty,
  input  wire [15:0] stopped,

  output reg         deq_stat_valid,
  output reg  [3:0]  deq_stat_queue,
  output reg         deq_stat_nonempty
);

  // Report a stopped queue as non-empty
  wire [15:0] state = nonempty | stopped;

  reg  [15:0] reported;
  reg  [3:0]  last;
  wire [15:0] change = state ^ reported;

  // Rotate so that the queue after the last one served comes first
  wire [3:0] base = last + 4'd1;

  reg [3:0] offset;
  reg       found;
  integer   k;

  always @(*) begin
    found  = 1'b0;
    offset = 4'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      if (change[base + k[3:0]]) begin
        found  = 1'b1;
        offset = k[3:0];
      end
    end
  end

  wire [3:0] pick = base + offset;

  // Give at most one event a cycle. The reported state and the event's
  // fields change only with an event
  wire event_clk;

  rlu_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (found),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deq_stat_valid <= 1'b0;
    else
      deq_stat_valid <= found;
  end

  always @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      reported          <= 16'd0;
      last              <= 4'd15;
      deq_stat_queue    <= 4'd0;
      deq_stat_nonempty <= 1'b0;
    end else begin
      reported[pick]    <= state[pick];
      last              <= pick;
      deq_stat_queue    <= pick;
      deq_stat_nonempty <= state[pick];
    end
  end

endmodule
