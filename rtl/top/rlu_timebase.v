// Timebase

module rlu_timebase (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [6:0]  tb_div,
  output reg  [14:0] tb_time
);

  reg  [6:0] tick_count;
  wire       tick = tick_count >= tb_div;
  wire       time_clk;

  // Count cycles of one tick
  // Compare with >= so that a smaller TB_DIV written mid-count still ends
  // the tick at once instead of after a wrap of the counter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tick_count <= 7'd0;
    else if (tick)
      tick_count <= 7'd0;
    else
      tick_count <= tick_count + 7'd1;
  end

  // Advance the time
  // Keep the gate open in reset, so that the reset value also loads at a
  // clock edge in a simulation whose reset starts low and never falls
  rlu_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (tick | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always @(posedge time_clk or negedge rst_n) begin
    if (!rst_n)
      tb_time <= 15'd0;
    else
      tb_time <= tb_time + 15'd1;
  end

endmodule
