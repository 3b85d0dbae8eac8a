// Link word SEC-DED decoder

module rlu_quad_secded_dec (
  input  wire [31:0] word,
  output wire [25:0] data,
  output wire        corrected,
  output wire        uncorrectable
);

  // Same columns as the encoder
  localparam [25:0] MASK0 = 26'h3e003ff;
  localparam [25:0] MASK1 = 26'h3d0fc0f;
  localparam [25:0] MASK2 = 26'h3b71c71;
  localparam [25:0] MASK3 = 26'h37b6592;
  localparam [25:0] MASK4 = 26'h2fdaaa4;
  localparam [25:0] MASK5 = 26'h1fed348;

  wire [5:0] syndrome;

  // Compute syndrome
  assign syndrome[0] = word[26] ^ (^(word[25:0] & MASK0));
  assign syndrome[1] = word[27] ^ (^(word[25:0] & MASK1));
  assign syndrome[2] = word[28] ^ (^(word[25:0] & MASK2));
  assign syndrome[3] = word[29] ^ (^(word[25:0] & MASK3));
  assign syndrome[4] = word[30] ^ (^(word[25:0] & MASK4));
  assign syndrome[5] = word[31] ^ (^(word[25:0] & MASK5));

  // Flip the data bit whose column equals the syndrome
  genvar i;
  generate
    for (i = 0; i < 26; i = i + 1) begin : g_bit
      assign data[i] = word[i] ^ (syndrome == {MASK5[i], MASK4[i], MASK3[i], MASK2[i], MASK1[i], MASK0[i]});
    end
  endgenerate

  // Every odd syndrome is a column, so odd means one error and even means two
  assign corrected     = ^syndrome;
  assign uncorrectable = (syndrome != 6'd0) & ~(^syndrome);

endmodule
