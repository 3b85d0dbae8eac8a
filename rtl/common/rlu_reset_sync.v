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

  // Bypass in test mode so that the reset pin controls the flops
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
