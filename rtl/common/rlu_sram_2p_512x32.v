// Link SRAM, two-port 512x32

module rlu_sram_2p_512x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        a_en,
  input  wire        a_write,
  input  wire [8:0]  a_addr,
  input  wire [31:0] a_wdata,
  output reg  [31:0] a_rdata,
  input  wire        b_en,
  input  wire        b_write,
  input  wire [8:0]  b_addr,
  input  wire [31:0] b_wdata,
  output reg  [31:0] b_rdata
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;

  // Keep the macro idle in test mode, since it is not scanned
  wire a_men = a_en & ~test_mode;
  wire b_men = b_en & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Note each port's read
  reg a_read;
  reg b_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      b_read <= 1'b0;
    end else begin
      a_read <= a_en & ~a_write;
      b_read <= b_en & ~b_write;
    end
  end

  // Register read data at the macro, in the cycle after a read only. The
  // gate is also open in reset, so that the reset value loads at an edge too
  wire a_rdata_clk;
  wire b_rdata_clk;

  rlu_clock_gate u_a_rdata_gate (
    .clk         (clk),
    .enable      (a_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (a_rdata_clk)
  );

  rlu_clock_gate u_b_rdata_gate (
    .clk         (clk),
    .enable      (b_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_rdata_clk)
  );

  always @(posedge a_rdata_clk or negedge rst_n) begin
    if (!rst_n)
      a_rdata <= 32'd0;
    else
      a_rdata <= a_dout;
  end

  always @(posedge b_rdata_clk or negedge rst_n) begin
    if (!rst_n)
      b_rdata <= 32'd0;
    else
      b_rdata <= b_dout;
  end

endmodule
