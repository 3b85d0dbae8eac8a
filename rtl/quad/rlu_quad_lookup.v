// Lookup queue

module rlu_quad_lookup #(
  parameter INFLIGHT = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push,
  input  wire [8:0]  push_desc,
  input  wire [3:0]  push_queue,
  input  wire [3:0]  push_type,
  input  wire [6:0]  push_length,
  input  wire [15:0] push_id,
  output wire        room,

  output reg         lkq_valid,
  input  wire        lkq_ready,
  output reg  [15:0] lkq_id,
  output reg  [3:0]  lkq_tag,

  input  wire        lkr_valid,
  input  wire [3:0]  lkr_tag,
  input  wire [3:0]  lkr_port,
  input  wire [1:0]  lkr_status,

  output wire        retire_valid,
  output wire [8:0]  retire_desc,
  output wire [3:0]  retire_queue,
  output wire [3:0]  retire_type,
  output wire [6:0]  retire_length,
  output wire [3:0]  retire_port,
  output wire [1:0]  retire_status,
  input  wire        retire_take
);

  // Entries beyond INFLIGHT hold headers waiting to issue and results waiting to retire
  localparam DEPTH = INFLIGHT + 4;

  genvar i;

  reg  [3:0] wr_ptr;
  reg        wr_lap;
  reg  [3:0] issue_ptr;
  reg        issue_lap;
  reg  [3:0] issued_count;
  reg  [3:0] returned_count;
  reg  [3:0] retire_ptr;
  reg  [4:0] count;
  wire [15:0] done;

  // Capture results
  reg       result_valid;
  reg [3:0] result_tag;
  reg [3:0] result_port;
  reg [1:0] result_status;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      result_tag    <= 4'd0;
      result_port   <= 4'd0;
      result_status <= 2'd0;
    end else begin
      result_valid  <= lkr_valid;
      result_tag    <= lkr_tag;
      result_port   <= lkr_port;
      result_status <= lkr_status;
    end
  end

  // Entry storage
  wire [DEPTH*40-1:0] header_flat;
  wire [DEPTH*6-1:0]  answer_flat;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire       header_clk;
      wire       answer_clk;
      reg [39:0] header;
      reg [5:0]  answer;
      reg        answered;

      rlu_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (push & (wr_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n)
          header <= 40'd0;
        else
          header <= {push_id, push_length, push_type, push_queue, push_desc};
      end

      rlu_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (result_valid & (result_tag == i)),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
      );

      always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n)
          answer <= 6'd0;
        else
          answer <= {result_status, result_port};
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          answered <= 1'b0;
        else if (push & (wr_ptr == i))
          answered <= 1'b0;
        else if (result_valid & (result_tag == i))
          answered <= 1'b1;
      end

      assign done[i] = answered;

      assign header_flat[i*40 +: 40] = header;
      assign answer_flat[i*6 +: 6]   = answer;
    end
    for (i = DEPTH; i < 16; i = i + 1) begin : g_unused
      assign done[i] = 1'b0;
    end
  endgenerate

  // Advance pointers with wrap at DEPTH
  function [3:0] next_ptr;
    input [3:0] ptr;
    begin
      if (ptr == DEPTH - 1)
        next_ptr = 4'd0;
      else
        next_ptr = ptr + 4'd1;
    end
  endfunction

  assign room = (count != DEPTH);

  // Count a result that returns now as gone, so that the next request can load at once
  wire [3:0] outstanding     = issued_count - returned_count;
  wire       pending         = (issue_ptr != wr_ptr) | (issue_lap != wr_lap);
  wire       candidate_valid = pending & ((outstanding != INFLIGHT) | result_valid);

  // Load the request register on a grant or while it is empty
  reg  request_valid;
  wire request_load = lkq_ready | ~request_valid;
  wire issue        = request_load & candidate_valid;

  // Select the entry to issue
  reg [15:0] issue_id;
  integer    k;

  always @(*) begin
    issue_id = 16'd0;
    for (k = 0; k < DEPTH; k = k + 1)
      if (issue_ptr == k[3:0])
        issue_id = header_flat[k*40+24 +: 16];
  end

  // Keep the grant on clock gate enables alone
  wire request_clk;

  rlu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Drive the port from its own copy of the valid bit
  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      lkq_valid     <= 1'b0;
      lkq_id        <= 16'd0;
      lkq_tag       <= 4'd0;
    end else begin
      request_valid <= candidate_valid;
      lkq_valid     <= candidate_valid;
      lkq_id        <= issue_id;
      lkq_tag       <= issue_ptr;
    end
  end

  // Pop the queue on issue
  wire issue_clk;

  rlu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ptr    <= 4'd0;
      issue_lap    <= 1'b0;
      issued_count <= 4'd0;
    end else begin
      issue_ptr    <= next_ptr(issue_ptr);
      issue_lap    <= issue_lap ^ (issue_ptr == DEPTH - 1);
      issued_count <= issued_count + 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      returned_count <= 4'd0;
    else if (result_valid)
      returned_count <= returned_count + 4'd1;
  end

  // Retire in order
  reg [23:0] retire_header;
  reg [5:0]  retire_answer;

  always @(*) begin
    retire_header = 24'd0;
    retire_answer = 6'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      if (retire_ptr == k[3:0]) begin
        retire_header = header_flat[k*40 +: 24];
        retire_answer = answer_flat[k*6 +: 6];
      end
    end
  end

  assign retire_valid  = (count != 5'd0) & done[retire_ptr];
  assign retire_desc   = retire_header[8:0];
  assign retire_queue  = retire_header[12:9];
  assign retire_type   = retire_header[16:13];
  assign retire_length = retire_header[23:17];
  assign retire_port   = retire_answer[3:0];
  assign retire_status = retire_answer[5:4];

  wire retire = retire_valid & retire_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= 4'd0;
      wr_lap     <= 1'b0;
      retire_ptr <= 4'd0;
      count      <= 5'd0;
    end else begin
      if (push) begin
        wr_ptr <= next_ptr(wr_ptr);
        wr_lap <= wr_lap ^ (wr_ptr == DEPTH - 1);
      end
      if (retire)
        retire_ptr <= next_ptr(retire_ptr);
      count <= count + {4'd0, push} - {4'd0, retire};
    end
  end

endmodule
