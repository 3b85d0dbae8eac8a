// Dequeue and purge

module rlu_quad_dequeue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        deq_cmd_valid,
  input  wire [3:0]  deq_cmd_queue,
  output reg         deq_cmd_credit,
  output reg         deq_rsp_valid,
  output reg  [27:0] deq_rsp_data,

  input  wire        purge_valid,
  input  wire [3:0]  purge_queue,
  input  wire [8:0]  purge_desc,
  input  wire        purge_parity,
  input  wire        purge_stale,
  output wire        purge_start,
  output wire        purge_drop,
  output wire        purge_finish,
  output wire        purge_release,

  output wire [3:0]  start_queue,
  input  wire [8:0]  start_head,
  input  wire        start_nonempty,
  input  wire        start_busy,
  input  wire        start_stopped,
  output wire        start_valid,
  input  wire        enq_pending_valid,
  input  wire [3:0]  enq_pending_queue,
  input  wire        free_room,

  output wire        remove_req,
  output wire [8:0]  remove_addr,
  input  wire        remove_grant,
  input  wire        remove_port,
  input  wire [25:0] read_a_data,
  input  wire        read_a_corrected,
  input  wire        read_a_uncorrectable,
  input  wire [25:0] read_b_data,
  input  wire        read_b_corrected,
  input  wire        read_b_uncorrectable,

  output wire        commit_valid,
  output wire [3:0]  commit_queue,
  output wire [8:0]  commit_next,
  output wire        commit_uncorrectable,

  output wire        report_valid,
  output wire [15:0] report_data,

  output wire        count_dequeued,
  output wire        count_purged,
  output wire        corrected_event
);

  genvar i;

  // Capture commands
  reg       command_valid;
  reg [3:0] command_queue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_queue <= 4'd0;
    end else begin
      command_valid <= deq_cmd_valid;
      command_queue <= deq_cmd_queue;
    end
  end

  // Command buffer, four entries
  reg  [1:0]  buffer_wr_ptr;
  reg  [1:0]  buffer_rd_ptr;
  reg  [2:0]  buffer_count;
  wire [15:0] buffer_flat;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_buffer
      wire      entry_clk;
      reg [3:0] entry;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (command_valid & (buffer_wr_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 4'd0;
        else
          entry <= command_queue;
      end

      assign buffer_flat[i*4 +: 4] = entry;
    end
  endgenerate

  wire [3:0] buffer_queue = buffer_flat[buffer_rd_ptr*4 +: 4];

  // Choose a waiting purge ahead of the next command
  wire take_purge   = purge_valid;
  wire take_command = ~purge_valid & (buffer_count != 3'd0);

  assign start_queue = take_purge ? purge_queue : buffer_queue;

  wire conflict = (start_busy | (enq_pending_valid & (enq_pending_queue == start_queue)));

  // Drop a purge whose head has changed
  assign purge_drop = take_purge & (purge_stale | start_stopped | ~start_nonempty | (start_head != purge_desc));

  // Start a purge only with room for its free, since its report cannot wait
  wire purge_ready   = take_purge & ~purge_drop & ~conflict & free_room;
  wire command_read  = take_command & ~start_stopped & start_nonempty & ~conflict;
  wire command_quick = take_command & (start_stopped | (~start_nonempty & ~conflict));

  assign remove_req  = purge_ready | command_read;
  assign remove_addr = start_head;
  assign start_valid = remove_req & remove_grant;
  assign purge_start = purge_ready & remove_grant;

  wire command_pop = (command_read & remove_grant) | command_quick;

  // Removal pipeline
  reg        stage1_valid;
  reg        stage1_purge;
  reg        stage1_read;
  reg        stage1_stopped;
  reg        stage1_port;
  reg [3:0]  stage1_queue;
  reg [8:0]  stage1_desc;
  reg        stage1_parity;

  reg        stage2_valid;
  reg        stage2_purge;
  reg        stage2_read;
  reg        stage2_stopped;
  reg        stage2_port;
  reg [3:0]  stage2_queue;
  reg [8:0]  stage2_desc;
  reg        stage2_parity;

  reg        stage3_valid;
  reg        stage3_purge;
  reg        stage3_read;
  reg        stage3_stopped;
  reg [3:0]  stage3_queue;
  reg [8:0]  stage3_desc;
  reg        stage3_parity;
  reg [25:0] stage3_data;
  reg        stage3_corrected;
  reg        stage3_uncorrectable;

  wire stage0_valid = start_valid | command_quick;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Load each stage's fields only behind a valid removal
  wire stage1_clk;
  wire stage2_clk;

  rlu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  rlu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_purge   <= 1'b0;
      stage1_read    <= 1'b0;
      stage1_stopped <= 1'b0;
      stage1_port    <= 1'b0;
      stage1_queue   <= 4'd0;
      stage1_desc    <= 9'd0;
      stage1_parity  <= 1'b0;
    end else begin
      stage1_purge   <= take_purge;
      stage1_read    <= start_valid;
      stage1_stopped <= start_stopped;
      stage1_port    <= remove_port;
      stage1_queue   <= start_queue;
      stage1_desc    <= start_head;
      stage1_parity  <= purge_parity;
    end
  end

  always @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_purge   <= 1'b0;
      stage2_read    <= 1'b0;
      stage2_stopped <= 1'b0;
      stage2_port    <= 1'b0;
      stage2_queue   <= 4'd0;
      stage2_desc    <= 9'd0;
      stage2_parity  <= 1'b0;
    end else begin
      stage2_purge   <= stage1_purge;
      stage2_read    <= stage1_read;
      stage2_stopped <= stage1_stopped;
      stage2_port    <= stage1_port;
      stage2_queue   <= stage1_queue;
      stage2_desc    <= stage1_desc;
      stage2_parity  <= stage1_parity;
    end
  end

  // Register the decoded entry
  wire stage3_clk;

  rlu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_purge         <= 1'b0;
      stage3_read          <= 1'b0;
      stage3_stopped       <= 1'b0;
      stage3_queue         <= 4'd0;
      stage3_desc          <= 9'd0;
      stage3_parity        <= 1'b0;
      stage3_data          <= 26'd0;
      stage3_corrected     <= 1'b0;
      stage3_uncorrectable <= 1'b0;
    end else begin
      stage3_purge         <= stage2_purge;
      stage3_read          <= stage2_read;
      stage3_stopped       <= stage2_stopped;
      stage3_queue         <= stage2_queue;
      stage3_desc          <= stage2_desc;
      stage3_parity        <= stage2_parity;
      stage3_data          <= stage2_port ? read_b_data : read_a_data;
      stage3_corrected     <= stage2_port ? read_b_corrected : read_a_corrected;
      stage3_uncorrectable <= stage2_port ? read_b_uncorrectable : read_a_uncorrectable;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  // Commit to the queue state
  wire removed = stage3_valid & stage3_read & ~stage3_uncorrectable;

  assign commit_valid         = stage3_valid & stage3_read;
  assign commit_queue         = stage3_queue;
  assign commit_next          = stage3_data[8:0];
  assign commit_uncorrectable = stage3_uncorrectable;

  assign purge_finish  = stage3_valid & stage3_purge;
  assign purge_release = purge_drop | (purge_finish & stage3_uncorrectable);

  assign report_valid = removed & stage3_purge;
  assign report_data  = {stage3_parity ? 3'd3 : 3'd0, stage3_queue, stage3_desc};

  assign count_dequeued  = removed & ~stage3_purge;
  assign count_purged    = report_valid;
  assign corrected_event = removed & stage3_corrected;

  // Form the response
  wire [1:0] status = ~stage3_read            ? (stage3_stopped ? 2'd3 : 2'd1)
                    : stage3_uncorrectable    ? 2'd3
                    : stage3_corrected        ? 2'd2
                    : 2'd0;

  wire        respond  = stage3_valid & ~stage3_purge;
  wire [25:0] response = removed ? {stage3_data[25:9], stage3_desc} : 26'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deq_rsp_valid <= 1'b0;
    else
      deq_rsp_valid <= respond;
  end

  wire response_clk;

  rlu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n)
      deq_rsp_data <= 28'd0;
    else
      deq_rsp_data <= {status, response};
  end

  // Return four credits after reset and one for every command taken
  reg [2:0] credit_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_wr_ptr  <= 2'd0;
      buffer_rd_ptr  <= 2'd0;
      buffer_count   <= 3'd0;
      credit_pending <= 3'd4;
      deq_cmd_credit <= 1'b0;
    end else begin
      if (command_valid)
        buffer_wr_ptr <= buffer_wr_ptr + 2'd1;
      if (command_pop)
        buffer_rd_ptr <= buffer_rd_ptr + 2'd1;
      buffer_count   <= buffer_count + {2'd0, command_valid} - {2'd0, command_pop};
      credit_pending <= credit_pending - {2'd0, credit_pending != 3'd0} + {2'd0, command_pop};
      deq_cmd_credit <= (credit_pending != 3'd0);
    end
  end

endmodule
