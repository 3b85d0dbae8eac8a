// Single-port SRAM, 512x16

module rlu_sram_1p_512x16 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        en,
  input  wire        write,
  input  wire [8:0]  addr,
  input  wire [15:0] wdata,
  output reg  [15:0] rdata
);

  wire [15:0] dout;

  // Keep the macro idle in test mode, since it is not scanned
  wire men = en & ~test_mode;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // Note a read
  reg read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read <= 1'b0;
    else
      read <= en & ~write;
  end

  // Register read data at the macro, in the cycle after a read only. The
  // gate is also open in reset, so that the reset value loads at an edge too
  wire rdata_clk;

  rlu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= 16'd0;
    else
      rdata <= dout;
  end

endmodule
