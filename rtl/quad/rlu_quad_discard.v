// Discard port

module rlu_quad_discard (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        dsc_credit,
  output reg         dsc_valid,
  output reg  [15:0] dsc_data,

  input  wire        enq_valid,
  input  wire [15:0] enq_data,
  output wire        enq_ready,

  input  wire        report_valid,
  input  wire [15:0] report_data,

  input  wire        reserve,
  input  wire        refund,
  input  wire        purge_busy,
  input  wire        free_room,
  output wire        credit_available,

  output wire        free_valid,
  output wire [8:0]  free_desc
);

  // Capture credit pulses
  reg       credit_pulse;
  reg [3:0] credits;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= dsc_credit;
  end

  assign credit_available = (credits != 4'd0);

  // Let a route discard through only while no purge holds the port
  assign enq_ready = credit_available & ~purge_busy & free_room;

  wire enq_report = enq_valid & enq_ready;
  wire report     = enq_report | report_valid;

  // Purges hold their credit from the decision, so only route discards spend one here
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 4'd0;
    else
      credits <= credits + {3'd0, credit_pulse} + {3'd0, refund} - {3'd0, reserve} - {3'd0, enq_report};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dsc_valid <= 1'b0;
    else
      dsc_valid <= report;
  end

  wire report_clk;

  rlu_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always @(posedge report_clk or negedge rst_n) begin
    if (!rst_n)
      dsc_data <= 16'd0;
    else
      dsc_data <= report_valid ? report_data : enq_data;
  end

  // Free the descriptor as its report is given
  assign free_valid = report;
  assign free_desc  = report_valid ? report_data[8:0] : enq_data[8:0];

endmodule
