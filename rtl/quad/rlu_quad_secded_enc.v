// Link word SEC-DED encoder

module rlu_quad_secded_enc (
  input  wire [25:0] data,
  output wire [31:0] word
);

  // Hsiao columns: 20 of weight three, 6 of weight five, one mask per check bit
  localparam [25:0] MASK0 = 26'h3e003ff;
  localparam [25:0] MASK1 = 26'h3d0fc0f;
  localparam [25:0] MASK2 = 26'h3b71c71;
  localparam [25:0] MASK3 = 26'h37b6592;
  localparam [25:0] MASK4 = 26'h2fdaaa4;
  localparam [25:0] MASK5 = 26'h1fed348;

  wire [5:0] check;

  assign check[0] = ^(data & MASK0);
  assign check[1] = ^(data & MASK1);
  assign check[2] = ^(data & MASK2);
  assign check[3] = ^(data & MASK3);
  assign check[4] = ^(data & MASK4);
  assign check[5] = ^(data & MASK5);

  assign word = {check, data};

endmodule
