// Read bus station

module rlu_rbus_station (
  input  wire         clk,
  input  wire [287:0] bus_in,
  output reg  [287:0] bus_out
);

  always @(posedge clk)
    bus_out <= bus_in;

endmodule
