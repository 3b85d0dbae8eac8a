// Route lookup

module rlu_lookup (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   lkq_valid,
  output wire [3:0]   lkq_ready,
  input  wire [63:0]  lkq_id,
  input  wire [15:0]  lkq_tag,
  output wire [3:0]   lkr_valid,
  output wire [15:0]  lkr_tag,
  output wire [15:0]  lkr_port,
  output wire [7:0]   lkr_status,
  input  wire         table_go,
  input  wire         table_write,
  input  wire         table_level1,
  input  wire [9:0]   table_index,
  input  wire [14:0]  table_entry,
  input  wire [2:0]   table_parity,
  output wire         table_read_valid,
  output wire [31:0]  table_rdata,
  output wire         table_done,
  output wire [1:0]   lookup_started,
  output wire         error_valid,
  output wire [1:0]   error_source,
  output wire [9:0]   error_index
);

  wire        lane0_valid;
  wire [1:0]  lane0_part;
  wire [3:0]  lane0_tag;
  wire [15:0] lane0_id;
  wire        lane1_valid;
  wire [1:0]  lane1_part;
  wire [3:0]  lane1_tag;
  wire [15:0] lane1_id;
  wire [31:0] level0_word;
  wire [1:0]  bank_valid;
  wire [3:0]  bank_select;
  wire [15:0] bank_addr;
  wire [63:0] bank_rdata;
  wire [1:0]  result_valid;
  wire [3:0]  result_part;
  wire [7:0]  result_tag;
  wire [3:0]  result_status;
  wire [7:0]  result_port;
  wire [1:0]  lane_error;
  wire [1:0]  lane_error_level0;
  wire [19:0] lane_error_index;
  reg         table_stage1;
  reg         table_stage2;
  reg         table_stage3;
  reg         table_stage4;

  // Arbitration and crossbar
  rlu_lookup_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .table_slot    (table_go),
    .request_valid (lkq_valid),
    .request_id    (lkq_id),
    .request_tag   (lkq_tag),
    .request_ready (lkq_ready),
    .lane0_valid   (lane0_valid),
    .lane0_part    (lane0_part),
    .lane0_tag     (lane0_tag),
    .lane0_id      (lane0_id),
    .lane1_valid   (lane1_valid),
    .lane1_part    (lane1_part),
    .lane1_tag     (lane1_tag),
    .lane1_id      (lane1_id)
  );

  // Lanes, one per level-0 copy
  wire table_level0_go = table_go & ~table_level1;

  rlu_lookup_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .grant_valid   (lane0_valid),
    .grant_part    (lane0_part),
    .grant_tag     (lane0_tag),
    .grant_id      (lane0_id),
    .table_go      (table_level0_go),
    .table_write   (table_write),
    .table_index   (table_index[7:0]),
    .table_word    ({table_parity[0], table_entry}),
    .level0_word   (level0_word[15:0]),
    .started       (lookup_started[0]),
    .bank_valid    (bank_valid[0]),
    .bank_select   (bank_select[1:0]),
    .bank_addr     (bank_addr[7:0]),
    .bank_rdata    (bank_rdata),
    .result_valid  (result_valid[0]),
    .result_part   (result_part[1:0]),
    .result_tag    (result_tag[3:0]),
    .result_status (result_status[1:0]),
    .result_port   (result_port[3:0]),
    .error_valid   (lane_error[0]),
    .error_level0  (lane_error_level0[0]),
    .error_index   (lane_error_index[9:0])
  );

  rlu_lookup_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .grant_valid   (lane1_valid),
    .grant_part    (lane1_part),
    .grant_tag     (lane1_tag),
    .grant_id      (lane1_id),
    .table_go      (table_level0_go),
    .table_write   (table_write),
    .table_index   (table_index[7:0]),
    .table_word    ({table_parity[1], table_entry}),
    .level0_word   (level0_word[31:16]),
    .started       (lookup_started[1]),
    .bank_valid    (bank_valid[1]),
    .bank_select   (bank_select[3:2]),
    .bank_addr     (bank_addr[15:8]),
    .bank_rdata    (bank_rdata),
    .result_valid  (result_valid[1]),
    .result_part   (result_part[3:2]),
    .result_tag    (result_tag[7:4]),
    .result_status (result_status[3:2]),
    .result_port   (result_port[7:4]),
    .error_valid   (lane_error[1]),
    .error_level0  (lane_error_level0[1]),
    .error_index   (lane_error_index[19:10])
  );

  // Track the table access through the lanes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage1 <= 1'b0;
      table_stage2 <= 1'b0;
      table_stage3 <= 1'b0;
      table_stage4 <= 1'b0;
    end else begin
      table_stage1 <= table_go;
      table_stage2 <= table_stage1;
      table_stage3 <= table_stage2;
      table_stage4 <= table_stage3;
    end
  end

  assign table_done = table_stage4;

  // Level-1 banks
  // The arbiter never grants two lanes the same bank, and a table slot has
  // no lookup, so at most one source selects a bank in a cycle
  wire        table_bank_go = table_stage2 & table_level1;
  wire [15:0] table_level1_word = {table_parity[2], table_entry};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;
      wire select0 = bank_valid[0] & (bank_select[1:0] == BANK);
      wire select1 = bank_valid[1] & (bank_select[3:2] == BANK);
      wire select_table = table_bank_go & (table_index[1:0] == BANK);
      wire [7:0] addr = ({8{select0}} & bank_addr[7:0])
                      | ({8{select1}} & bank_addr[15:8])
                      | ({8{select_table}} & {table_index[9:8], table_index[7:2]});

      rlu_sram_1p_256x16 u_level1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .en        (select0 | select1 | select_table),
        .write     (select_table & table_write),
        .addr      (addr),
        .wdata     (table_level1_word),
        .rdata     (bank_rdata[16*b +: 16])
      );
    end
  endgenerate

  // Form the table read data
  wire [15:0] table_level1_read = bank_rdata[16*table_index[1:0] +: 16];
  wire        copy0_bad = ^level0_word[15:0];
  wire        copy1_bad = ^level0_word[31:16];
  wire        level1_bad = ^table_level1_read;

  assign table_read_valid = ~table_write & (table_level1 ? table_stage4 : table_stage2);
  assign table_rdata = table_level1 ? {16'd0, level1_bad, table_level1_read[14:0]}
                                    : {copy1_bad, level0_word[30:16], copy0_bad, level0_word[14:0]};

  // Return the results to the partitions
  // Keep the gates open in reset, so that the reset values also load at a
  // clock edge in a simulation whose reset starts low and never falls
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_return
      localparam [1:0] QUAD = q;
      wire from0 = result_valid[0] & (result_part[1:0] == QUAD);
      wire from1 = result_valid[1] & (result_part[3:2] == QUAD);
      wire return_clk;
      reg return_valid;
      reg [3:0] return_tag;
      reg [3:0] return_port;
      reg [1:0] return_status;

      rlu_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (from0 | from1 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          return_valid <= 1'b0;
        else
          return_valid <= from0 | from1;
      end

      always @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
          return_tag <= 4'd0;
          return_port <= 4'd0;
          return_status <= 2'd0;
        end else if (from0) begin
          return_tag <= result_tag[3:0];
          return_port <= result_port[3:0];
          return_status <= result_status[1:0];
        end else begin
          return_tag <= result_tag[7:4];
          return_port <= result_port[7:4];
          return_status <= result_status[3:2];
        end
      end

      assign lkr_valid[q] = return_valid;
      assign lkr_tag[4*q +: 4] = return_tag;
      assign lkr_port[4*q +: 4] = return_port;
      assign lkr_status[2*q +: 2] = return_status;
    end
  endgenerate

  // Merge the lane errors, lane 0 first
  // Source codes: 0 and 1 name the level-0 copy of the lane, 2 level 1
  assign error_valid = |lane_error;
  assign error_source = lane_error[0] ? (lane_error_level0[0] ? 2'd0 : 2'd2)
                                      : (lane_error_level0[1] ? 2'd1 : 2'd2);
  assign error_index = lane_error[0] ? lane_error_index[9:0] : lane_error_index[19:10];

endmodule
