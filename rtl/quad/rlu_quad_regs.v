// Partition registers

module rlu_quad_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         cfg_req_valid,
  input  wire         cfg_req_write,
  input  wire [7:0]   cfg_req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  cfg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          cfg_rsp_valid,
  output reg  [31:0]  cfg_rsp_rdata,

  output wire [55:0]  ttl_flat,
  output wire [5:0]   inject_mask,
  output wire         inject_link,
  output wire         inject_stamp,
  input  wire         inject_link_used,
  input  wire         inject_stamp_used,

  input  wire [1:0]   link_corrected,
  input  wire         stamp_error,
  input  wire [15:0]  queue_stopped,
  input  wire         free_stopped,
  input  wire [9:0]   free_count,
  input  wire         header_accepted,
  input  wire         header_refused,
  input  wire         packet_dequeued,
  input  wire         packet_purged,
  input  wire [159:0] depth_flat
);

  genvar i;

  // Capture the request
  reg        request_valid;
  reg        request_write;
  reg [7:0]  request_addr;
  reg [13:0] request_wdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= 8'd0;
      request_wdata <= 14'd0;
    end else begin
      request_valid <= cfg_req_valid;
      request_write <= cfg_req_write;
      request_addr  <= cfg_req_addr;
      request_wdata <= cfg_req_wdata[13:0];
    end
  end

  wire write = request_valid & request_write;

  // Time-to-live per priority
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_ttl
      wire       ttl_clk;
      reg [13:0] ttl;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (request_addr == i)),
        .test_enable (scan_en),
        .gated_clk   (ttl_clk)
      );

      always @(posedge ttl_clk or negedge rst_n) begin
        if (!rst_n)
          ttl <= 14'h3fff;
        else
          ttl <= request_wdata[13:0];
      end

      assign ttl_flat[i*14 +: 14] = ttl;
    end
  endgenerate

  // Error injection, armed bits clear when used
  reg [5:0] mask;
  reg       link_armed;
  reg       stamp_armed;

  wire inject_write = write & (request_addr == 8'd4);
  wire inject_clk;

  rlu_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_write | inject_link_used | inject_stamp_used),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always @(posedge inject_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask        <= 6'd0;
      link_armed  <= 1'b0;
      stamp_armed <= 1'b0;
    end else if (inject_write) begin
      mask        <= request_wdata[5:0];
      link_armed  <= request_wdata[6];
      stamp_armed <= request_wdata[8];
    end else begin
      if (inject_link_used)
        link_armed <= 1'b0;
      if (inject_stamp_used)
        stamp_armed <= 1'b0;
    end
  end

  assign inject_mask  = mask;
  assign inject_link  = link_armed;
  assign inject_stamp = stamp_armed;

  // Register the events ahead of the counters
  reg [1:0] corrected_event;
  reg       stamp_event;
  reg       accepted_event;
  reg       refused_event;
  reg       dequeued_event;
  reg       purged_event;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_event <= 2'd0;
      stamp_event     <= 1'b0;
      accepted_event  <= 1'b0;
      refused_event   <= 1'b0;
      dequeued_event  <= 1'b0;
      purged_event    <= 1'b0;
    end else begin
      corrected_event <= link_corrected;
      stamp_event     <= stamp_error;
      accepted_event  <= header_accepted;
      refused_event   <= header_refused;
      dequeued_event  <= packet_dequeued;
      purged_event    <= packet_purged;
    end
  end

  // Error and event counters, each on a clock gated by its event
  reg [15:0] corrected_count;
  reg [15:0] stamp_count;
  reg [15:0] accepted_count;
  reg [15:0] refused_count;
  reg [15:0] dequeued_count;
  reg [15:0] purged_count;

  wire [16:0] corrected_sum = {1'b0, corrected_count} + {15'd0, corrected_event};

  wire [5:0] count_enable;
  wire [5:0] count_clk;

  assign count_enable[0] = corrected_event != 2'd0;
  assign count_enable[1] = stamp_event & (stamp_count != 16'hffff);
  assign count_enable[2] = accepted_event;
  assign count_enable[3] = refused_event;
  assign count_enable[4] = dequeued_event;
  assign count_enable[5] = purged_event;

  generate
    for (i = 0; i < 6; i = i + 1) begin : g_count
      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable[i]),
        .test_enable (scan_en),
        .gated_clk   (count_clk[i])
      );
    end
  endgenerate

  always @(posedge count_clk[0] or negedge rst_n) begin
    if (!rst_n)
      corrected_count <= 16'd0;
    else
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
  end

  always @(posedge count_clk[1] or negedge rst_n) begin
    if (!rst_n)
      stamp_count <= 16'd0;
    else
      stamp_count <= stamp_count + 16'd1;
  end

  always @(posedge count_clk[2] or negedge rst_n) begin
    if (!rst_n)
      accepted_count <= 16'd0;
    else
      accepted_count <= accepted_count + 16'd1;
  end

  always @(posedge count_clk[3] or negedge rst_n) begin
    if (!rst_n)
      refused_count <= 16'd0;
    else
      refused_count <= refused_count + 16'd1;
  end

  always @(posedge count_clk[4] or negedge rst_n) begin
    if (!rst_n)
      dequeued_count <= 16'd0;
    else
      dequeued_count <= dequeued_count + 16'd1;
  end

  always @(posedge count_clk[5] or negedge rst_n) begin
    if (!rst_n)
      purged_count <= 16'd0;
    else
      purged_count <= purged_count + 16'd1;
  end

  // Select the read data
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (request_addr[7:4] == 4'd1)
      read_data = {22'd0, depth_flat[request_addr[3:0]*10 +: 10]};
    else begin
      case (request_addr)
        8'd0:    read_data = {18'd0, ttl_flat[13:0]};
        8'd1:    read_data = {18'd0, ttl_flat[27:14]};
        8'd2:    read_data = {18'd0, ttl_flat[41:28]};
        8'd3:    read_data = {18'd0, ttl_flat[55:42]};
        8'd4:    read_data = {23'd0, stamp_armed, 1'b0, link_armed, mask};
        8'd5:    read_data = {stamp_count, corrected_count};
        8'd6:    read_data = {15'd0, free_stopped, queue_stopped};
        8'd7:    read_data = {22'd0, free_count};
        8'd8:    read_data = {refused_count, accepted_count};
        8'd9:    read_data = {purged_count, dequeued_count};
        default: read_data = 32'd0;
      endcase
    end
  end

  // Answer two cycles after the request. The read data is loaded with each
  // response only and holds between responses
  wire response_clk;

  rlu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_rsp_valid <= 1'b0;
    else
      cfg_rsp_valid <= request_valid;
  end

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_rsp_rdata <= 32'd0;
    else
      cfg_rsp_rdata <= request_write ? 32'd0 : read_data;
  end

endmodule
