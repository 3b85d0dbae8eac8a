// Lookup lane

module rlu_lookup_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        grant_valid,
  input  wire [1:0]  grant_part,
  input  wire [3:0]  grant_tag,
  input  wire [15:0] grant_id,
  input  wire        table_go,
  input  wire        table_write,
  input  wire [7:0]  table_index,
  input  wire [15:0] table_word,
  output wire [15:0] level0_word,
  output wire        started,
  output wire        bank_valid,
  output wire [1:0]  bank_select,
  output wire [7:0]  bank_addr,
  input  wire [63:0] bank_rdata,
  output wire        result_valid,
  output wire [1:0]  result_part,
  output wire [3:0]  result_tag,
  output wire [1:0]  result_status,
  output wire [3:0]  result_port,
  output wire        error_valid,
  output wire        error_level0,
  output wire [9:0]  error_index
);

  localparam HIT = 2'd0;
  localparam MISS = 2'd1;
  localparam TABLE_ERROR = 2'd2;

  reg        s1_valid;
  reg [1:0]  s1_part;
  reg [3:0]  s1_tag;
  reg [15:0] s1_id;
  reg        s2_valid;
  reg [1:0]  s2_part;
  reg [3:0]  s2_tag;
  reg [15:0] s2_id;
  reg        s3_valid;
  reg [1:0]  s3_part;
  reg [3:0]  s3_tag;
  reg        s3_level1;
  reg [1:0]  s3_status;
  reg [3:0]  s3_port;
  reg [9:0]  s3_index;
  reg        s4_valid;
  reg [1:0]  s4_part;
  reg [3:0]  s4_tag;
  reg        s4_level1;
  reg [1:0]  s4_status;
  reg [3:0]  s4_port;
  reg [9:0]  s4_index;
  wire       s2_clk;
  wire       s3_clk;
  wire       s4_clk;

  // Level-0 copy
  // The crossbar drives zero while the lane has no grant, and a table slot
  // has no grant, so the table index can be ORed in without a select
  rlu_sram_1p_256x16 u_level0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (grant_valid | table_go),
    .write     (table_go & table_write),
    .addr      (grant_id[15:8] | ({8{table_go}} & table_index)),
    .wdata     (table_word),
    .rdata     (level0_word)
  );

  // Stage 1, level-0 read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= grant_valid;
  end

  always @(posedge clk) begin
    s1_part <= grant_part;
    s1_tag <= grant_tag;
    s1_id <= grant_id;
  end

  assign started = s1_valid;

  // Stage 2, decode
  rlu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge s2_clk) begin
    s2_part <= s1_part;
    s2_tag <= s1_tag;
    s2_id <= s1_id;
  end

  // Check the level-0 entry
  wire       level0_bad = ^level0_word;
  wire [1:0] level0_kind = level0_word[14:13];
  wire       level0_port = level0_kind == 2'b01;
  wire       level0_table = level0_kind == 2'b10;
  wire [1:0] level0_status = level0_bad ? TABLE_ERROR : level0_port ? HIT : MISS;

  // Steer to the level-1 bank of the ID
  assign bank_valid = s2_valid & ~level0_bad & level0_table;
  assign bank_select = s2_id[1:0];
  assign bank_addr = {level0_word[1:0], s2_id[7:2]};

  // Stage 3, level-1 read
  rlu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always @(posedge s3_clk) begin
    s3_part <= s2_part;
    s3_tag <= s2_tag;
    s3_level1 <= bank_valid;
    s3_status <= level0_status;
    s3_port <= level0_word[3:0];
    s3_index <= level0_bad ? {2'b00, s2_id[15:8]} : {level0_word[1:0], s2_id[7:0]};
  end

  // Stage 4, result
  rlu_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always @(posedge s4_clk) begin
    s4_part <= s3_part;
    s4_tag <= s3_tag;
    s4_level1 <= s3_level1;
    s4_status <= s3_status;
    s4_port <= s3_port;
    s4_index <= s3_index;
  end

  // Check the level-1 entry
  wire [15:0] level1_word = bank_rdata[16*s4_index[1:0] +: 16];
  wire        level1_bad = ^level1_word;
  wire [1:0]  level1_status = level1_bad ? TABLE_ERROR : level1_word[14] ? HIT : MISS;

  assign result_valid = s4_valid;
  assign result_part = s4_part;
  assign result_tag = s4_tag;
  assign result_status = s4_level1 ? level1_status : s4_status;
  assign result_port = s4_level1 ? level1_word[3:0] : s4_port;

  // Report a parity error
  assign error_level0 = ~s4_level1 & (s4_status == TABLE_ERROR);
  assign error_valid = s4_valid & (error_level0 | (s4_level1 & level1_bad));
  assign error_index = s4_index;

endmodule
