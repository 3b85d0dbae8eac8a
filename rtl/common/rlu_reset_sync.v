// Reset synchronizer

module rlu_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Synchronize assertion as well as release, so that every reset edge
  // reaches the logic right after a clock edge and is timed
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Bypass in test mode so that the reset pin controls the flops. The
  // multiplexer is the kit's cell because synthesis otherwise may build it
  // with a term that joins the reset pin to the synchronizer's output,
  // which gives the pin a path to the flops in function mode
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
