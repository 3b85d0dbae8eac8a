// Register block

module rlu_register_block (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         slave_reset_n,
  input  wire         scan_en,
  input  wire         request_number,
  input  wire         request_write,
  input  wire [15:0]  request_addr,
  input  wire [31:0]  request_wdata,
  output reg          response_number,
  output reg          response_error,
  output reg  [31:0]  response_rdata,
  input  wire [14:0]  tb_time,
  output reg  [6:0]   tb_div,
  input  wire [1:0]   lookup_started,
  input  wire         error_valid,
  input  wire [1:0]   error_source,
  input  wire [9:0]   error_index,
  output reg          table_go,
  output wire         table_write,
  output wire         table_level1,
  output wire [9:0]   table_index,
  output wire [14:0]  table_entry,
  output wire [2:0]   table_parity,
  input  wire         table_read_valid,
  input  wire [31:0]  table_rdata,
  input  wire         table_done,
  output reg  [3:0]   cfg_req_valid,
  output wire         cfg_req_write,
  output wire [7:0]   cfg_req_addr,
  output wire [31:0]  cfg_req_wdata,
  input  wire [3:0]   cfg_rsp_valid,
  input  wire [127:0] cfg_rsp_rdata
);

  localparam IDLE = 3'd0;
  localparam EXECUTE = 3'd1;
  localparam TABLE_WAIT = 3'd2;
  localparam TABLE_BUSY = 3'd3;
  localparam CFG_WAIT = 3'd4;

  localparam REG_TB_TIME = 3'd0;
  localparam REG_TB_DIV = 3'd1;
  localparam REG_TBL_ERR = 3'd2;
  localparam REG_ERR_INJ = 3'd3;

  reg  [2:0]  state;
  reg         taken_number;
  reg         stale;
  reg         op_write;
  reg  [15:0] op_addr;
  reg  [31:0] op_wdata;
  reg  [4:0]  table_gap;
  reg  [2:0]  err_inj;
  reg         tbl_err_valid;
  reg  [1:0]  tbl_err_source;
  reg  [9:0]  tbl_err_index;
  reg  [31:0] lookups;
  reg  [31:0] top_rdata;
  wire        op_clk;
  wire        response_clk;
  wire        tb_div_clk;
  wire        tbl_err_clk;
  wire        lookups_clk;

  // Take a new request from the slave
  // Every gate here with a reset behind it stays open in reset, so that the
  // reset value also loads at a clock edge in a simulation whose reset
  // starts low and never falls
  wire busy = state != IDLE;
  wire take = ~busy & slave_reset_n & (request_number != taken_number);

  rlu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_addr <= 16'd0;
      op_wdata <= 32'd0;
    end else begin
      op_write <= request_write;
      op_addr <= request_addr;
      op_wdata <= request_wdata;
    end
  end

  // Decode the address
  wire       aligned = op_addr[1:0] == 2'b00;
  wire [2:0] top_reg = op_addr[4:2];
  wire [1:0] quad = op_addr[11:10];
  wire       is_top = aligned & (op_addr[15:5] == 11'd0) & (top_reg <= 3'd4);
  wire       is_level0 = aligned & (op_addr[15:10] == 6'b000100);
  wire       is_level1 = aligned & (op_addr[15:12] == 4'b0010);
  wire       is_partition = aligned & (op_addr[15:12] == 4'b0100);
  wire       unmapped = ~(is_top | is_level0 | is_level1 | is_partition);

  wire execute = state == EXECUTE;
  wire top_write = execute & is_top & op_write;
  wire cfg_hit = (state == CFG_WAIT) & cfg_rsp_valid[quad];
  wire table_finish = (state == TABLE_BUSY) & table_done;
  wire finish = (execute & (is_top | unmapped)) | table_finish | cfg_hit;

  // Sequence the request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= IDLE;
    else
      case (state)
        IDLE:
          if (take)
            state <= EXECUTE;
        EXECUTE:
          if (is_level0 | is_level1)
            state <= TABLE_WAIT;
          else if (is_partition)
            state <= CFG_WAIT;
          else
            state <= IDLE;
        TABLE_WAIT:
          if (table_gap == 5'd31)
            state <= TABLE_BUSY;
        TABLE_BUSY:
          if (table_done)
            state <= IDLE;
        CFG_WAIT:
          if (cfg_rsp_valid[quad])
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
  end

  // Mark a request that the slave's reset has orphaned
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stale <= 1'b0;
    else if (take)
      stale <= 1'b0;
    else if (busy & ~slave_reset_n)
      stale <= 1'b1;
  end

  // Number the requests and their responses
  // These two registers feed the slave, so either reset sets them through
  // the D input to the slave's present number, which leaves no request taken
  // and none answered
  always @(posedge clk) begin
    if (!rst_n || !slave_reset_n || take)
      taken_number <= request_number;
  end

  always @(posedge clk) begin
    if (!rst_n || !slave_reset_n)
      response_number <= request_number;
    else if (finish & ~stale)
      response_number <= taken_number;
  end

  always @(posedge clk) begin
    if (!rst_n)
      response_error <= 1'b0;
    else if (finish)
      response_error <= execute & unmapped;
  end

  // Load the response data
  always @* begin
    case (top_reg)
      REG_TB_TIME: top_rdata = {17'd0, tb_time};
      REG_TB_DIV: top_rdata = {25'd0, tb_div};
      REG_TBL_ERR: top_rdata = {tbl_err_valid, 13'd0, tbl_err_source, 6'd0, tbl_err_index};
      REG_ERR_INJ: top_rdata = {29'd0, err_inj};
      default: top_rdata = lookups;
    endcase
  end

  wire response_load = (execute & (is_top | unmapped)) | table_read_valid | cfg_hit;

  rlu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (cfg_hit)
      response_rdata <= cfg_rsp_rdata[32*quad +: 32];
    else if (table_read_valid)
      response_rdata <= table_rdata;
    else if (is_top & ~op_write)
      response_rdata <= top_rdata;
    else
      response_rdata <= 32'd0;
  end

  // Start a table access at most once in 32 cycles
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      table_gap <= 5'd31;
    else if (table_go)
      table_gap <= 5'd1;
    else if (table_gap != 5'd31)
      table_gap <= table_gap + 5'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      table_go <= 1'b0;
    else
      table_go <= (state == TABLE_WAIT) & (table_gap == 5'd31);
  end

  assign table_write = op_write;
  assign table_level1 = is_level1;
  assign table_index = op_addr[11:2];
  assign table_entry = op_wdata[14:0];
  assign table_parity = {3{^op_wdata[14:0]}} ^ err_inj;

  // Partition register access
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_req_valid <= 4'd0;
    else if (execute & is_partition)
      cfg_req_valid <= 4'b0001 << quad;
    else
      cfg_req_valid <= 4'd0;
  end

  assign cfg_req_write = op_write;
  assign cfg_req_addr = op_addr[9:2];
  assign cfg_req_wdata = op_wdata;

  // TB_DIV
  rlu_clock_gate u_tb_div_gate (
    .clk         (clk),
    .enable      ((top_write & (top_reg == REG_TB_DIV)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tb_div_clk)
  );

  always @(posedge tb_div_clk or negedge rst_n) begin
    if (!rst_n)
      tb_div <= 7'd127;
    else
      tb_div <= op_wdata[6:0];
  end

  // ERR_INJ, each bit cleared by the table write that uses it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      err_inj <= 3'd0;
    else if (top_write & (top_reg == REG_ERR_INJ))
      err_inj <= op_wdata[2:0];
    else if (table_finish & op_write)
      err_inj <= err_inj & (is_level1 ? 3'b011 : 3'b100);
  end

  // TBL_ERR, first error after a clear
  wire tbl_err_clear = top_write & (top_reg == REG_TBL_ERR) & op_wdata[31];
  wire tbl_err_record = error_valid & (~tbl_err_valid | tbl_err_clear);

  rlu_clock_gate u_tbl_err_gate (
    .clk         (clk),
    .enable      (tbl_err_record | tbl_err_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tbl_err_clk)
  );

  always @(posedge tbl_err_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_err_valid <= 1'b0;
      tbl_err_source <= 2'd0;
      tbl_err_index <= 10'd0;
    end else if (tbl_err_record) begin
      tbl_err_valid <= 1'b1;
      tbl_err_source <= error_source;
      tbl_err_index <= error_index;
    end else begin
      tbl_err_valid <= 1'b0;
      tbl_err_source <= 2'd0;
      tbl_err_index <= 10'd0;
    end
  end

  // LOOKUPS
  rlu_clock_gate u_lookups_gate (
    .clk         (clk),
    .enable      ((|lookup_started) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookups_clk)
  );

  always @(posedge lookups_clk or negedge rst_n) begin
    if (!rst_n)
      lookups <= 32'd0;
    else
      lookups <= lookups + {30'd0, &lookup_started, ^lookup_started};
  end

endmodule
