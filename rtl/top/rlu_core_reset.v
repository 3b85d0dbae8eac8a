// Core reset synchronizer

module rlu_core_reset (
  input  wire clk,
  input  wire axi_clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire request_n,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;
  reg seen_axi;
  reg aligned;

  // Synchronize assertion and release on clk
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign request_n = stage2;

  // Pass the request to the core at the clk edge after an axi_clk edge has
  // seen it. The slave's ready registers fall at that axi_clk edge, so that
  // no transfer is accepted while the core is in reset
  always @(posedge axi_clk)
    seen_axi <= stage2;

  always @(posedge clk)
    aligned <= seen_axi;

  // Bypass in test mode so that the reset pin controls the flops. The kit's
  // multiplexer keeps synthesis from joining the pin to the flops' path in
  // function mode, as in the other synchronizer
  sg13g2_mux2_1 u_bypass (
    .A0 (aligned),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
