// Header capture

module rlu_quad_header (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        hdr_in_valid,
  output reg         hdr_in_ready,
  input  wire [39:0] hdr_in_data,
  output reg         hdr_out_valid,
  input  wire        hdr_out_ready,
  output reg  [19:0] hdr_out_data,

  input  wire        alloc_valid,
  input  wire [8:0]  alloc_desc,
  input  wire        alloc_refuse,
  output wire        alloc_take,

  input  wire        lookup_room,
  output wire        lookup_push,
  output wire [8:0]  lookup_desc,
  output wire [3:0]  lookup_queue,
  output wire [3:0]  lookup_type,
  output wire [6:0]  lookup_length,
  output wire [15:0] lookup_id,

  output wire        stamp_write,
  output wire [8:0]  stamp_desc,

  output wire        count_accept,
  output wire        count_refuse
);

  genvar i;

  // Input buffer, two entries
  reg        in_wr_ptr;
  reg        in_rd_ptr;
  reg  [1:0] in_count;
  wire [79:0] in_flat;

  wire in_push = hdr_in_valid & hdr_in_ready;
  wire in_pop;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_in
      wire       entry_clk;
      reg [39:0] entry;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_push & (in_wr_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 40'd0;
        else
          entry <= hdr_in_data;
      end

      assign in_flat[i*40 +: 40] = entry;
    end
  endgenerate

  wire [39:0] head = in_rd_ptr ? in_flat[79:40] : in_flat[39:0];

  // Decide accept or refuse
  reg  [2:0] rsp_count;
  wire       rsp_room     = (rsp_count != 3'd4);
  wire       parity_error = ^head;
  wire       take      = (in_count != 2'd0) & lookup_room & rsp_room & (parity_error | alloc_valid | alloc_refuse);
  wire       accept       = take & ~parity_error & alloc_valid;
  wire       refuse       = take & ~accept;

  assign in_pop = take;

  wire [1:0] in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_wr_ptr    <= 1'b0;
      in_rd_ptr    <= 1'b0;
      in_count     <= 2'd0;
      hdr_in_ready <= 1'b0;
    end else begin
      if (in_push)
        in_wr_ptr <= ~in_wr_ptr;
      if (in_pop)
        in_rd_ptr <= ~in_rd_ptr;
      in_count     <= in_count_next;
      hdr_in_ready <= (in_count_next != 2'd2);
    end
  end

  // Hand the header on
  assign alloc_take    = accept;
  assign lookup_push   = accept;
  assign lookup_desc   = alloc_desc;
  assign lookup_queue  = head[39:36];
  assign lookup_type   = head[35:32];
  assign lookup_length = head[15:9];
  assign lookup_id     = head[31:16];
  assign stamp_write   = accept;
  assign stamp_desc    = alloc_desc;
  assign count_accept  = accept;
  assign count_refuse  = refuse;

  // Form the response
  wire [8:0]  rsp_field = accept ? alloc_desc : {8'd0, parity_error};
  wire [19:0] response  = {accept, head[39:38], rsp_field, head[7:0]};

  // Response buffer, four entries
  reg  [1:0]  rsp_wr_ptr;
  reg  [1:0]  rsp_rd_ptr;
  wire [79:0] rsp_flat;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_rsp
      wire       entry_clk;
      reg [19:0] entry;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (take & (rsp_wr_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 20'd0;
        else
          entry <= response;
      end

      assign rsp_flat[i*20 +: 20] = entry;
    end
  endgenerate

  wire rsp_load = (rsp_count != 3'd0) & (~hdr_out_valid | hdr_out_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_wr_ptr    <= 2'd0;
      rsp_rd_ptr    <= 2'd0;
      rsp_count     <= 3'd0;
      hdr_out_valid <= 1'b0;
    end else begin
      if (take)
        rsp_wr_ptr <= rsp_wr_ptr + 2'd1;
      if (rsp_load)
        rsp_rd_ptr <= rsp_rd_ptr + 2'd1;
      rsp_count     <= rsp_count + {2'd0, take} - {2'd0, rsp_load};
      hdr_out_valid <= (rsp_count != 3'd0) | (hdr_out_valid & ~hdr_out_ready);
    end
  end

  // Drive the response register
  wire out_clk;

  rlu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n)
      hdr_out_data <= 20'd0;
    else
      hdr_out_data <= rsp_flat[rsp_rd_ptr*20 +: 20];
  end

endmodule
