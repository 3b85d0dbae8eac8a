// Aging scanner and timestamp sweep

module rlu_quad_aging (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [14:0] tb_time,
  input  wire [55:0] ttl_flat,
  input  wire        inject_stamp,
  output wire        inject_stamp_used,

  input  wire        stamp_write,
  input  wire [8:0]  stamp_desc,

  output wire        ts_en,
  output wire        ts_write,
  output wire [8:0]  ts_addr,
  output wire [15:0] ts_wdata,
  input  wire [15:0] ts_rdata,

  output wire [3:0]  scan_queue,
  input  wire [8:0]  scan_head,
  input  wire        scan_nonempty,
  input  wire        scan_stopped,
  input  wire        scan_expired,
  input  wire        scan_expired_parity,
  output wire        expire_set,
  output wire [3:0]  expire_queue,
  output wire        expire_parity,
  input  wire [15:0] head_change,

  output wire        inspect_req,
  output wire [8:0]  inspect_addr,
  input  wire        inspect_grant,
  input  wire        inspect_port,
  input  wire [25:0] read_a_data,
  input  wire        read_a_uncorrectable,
  input  wire [25:0] read_b_data,
  input  wire        read_b_uncorrectable,

  input  wire        credit_available,
  output wire        reserve,
  output wire        purge_busy,

  output wire        purge_valid,
  output wire [3:0]  purge_queue,
  output wire [8:0]  purge_desc,
  output wire        purge_parity,
  output wire        purge_stale,
  input  wire        purge_start,
  input  wire        purge_drop,
  input  wire        purge_finish,

  output wire        parity_event
);

  // Capture the time
  reg [14:0] now;
  reg        time_low_nonzero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now              <= 15'd0;
      time_low_nonzero <= 1'b0;
    end else begin
      now              <= tb_time;
      time_low_nonzero <= (now[11:0] != 12'd0);
    end
  end

  // Visit the queues in turn
  reg  [3:0] visit;
  reg        inspect_valid;
  reg        slot_valid;

  wire active       = scan_nonempty & ~scan_stopped;
  wire want_stamp   = active & ~scan_expired;
  wire want_inspect = active & scan_expired & ~inspect_valid & ~slot_valid & credit_available;
  wire stamp_grant;
  wire advance      = ~want_stamp | stamp_grant;

  assign scan_queue = visit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      visit <= 4'd0;
    else if (advance)
      visit <= visit + 4'd1;
  end

  // Follow each timestamp read, and note a head change on the way
  reg        check1_valid;
  reg [3:0]  check1_queue;
  reg        check1_stale;
  reg        check2_valid;
  reg [3:0]  check2_queue;
  reg        check2_stale;
  reg        check3_valid;
  reg [3:0]  check3_queue;
  reg        check3_stale;
  reg [14:0] check3_age;
  reg        check3_parity;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_valid  <= 1'b0;
      check1_queue  <= 4'd0;
      check1_stale  <= 1'b0;
      check2_valid  <= 1'b0;
      check2_queue  <= 4'd0;
      check2_stale  <= 1'b0;
      check3_valid  <= 1'b0;
      check3_queue  <= 4'd0;
      check3_stale  <= 1'b0;
      check3_age    <= 15'd0;
      check3_parity <= 1'b0;
    end else begin
      check1_valid  <= stamp_grant;
      check1_queue  <= visit;
      check1_stale  <= head_change[visit];
      check2_valid  <= check1_valid;
      check2_queue  <= check1_queue;
      check2_stale  <= check1_stale | head_change[check1_queue];
      check3_valid  <= check2_valid;
      check3_queue  <= check2_queue;
      check3_stale  <= check2_stale | head_change[check2_queue];
      check3_age    <= now - ts_rdata[14:0];
      check3_parity <= ^ts_rdata;
    end
  end

  // Mark the queue expired
  wire [13:0] ttl     = ttl_flat[check3_queue[1:0]*14 +: 14];
  wire        too_old = (check3_age > {1'b0, ttl});

  assign expire_set    = check3_valid & ~check3_stale & ~head_change[check3_queue] & (too_old | check3_parity);
  assign expire_queue  = check3_queue;
  assign expire_parity = check3_parity;
  assign parity_event  = expire_set & check3_parity;

  // Inspect the head's link entry of a marked queue
  reg        inspect_issued;
  reg [3:0]  inspect_queue;
  reg [8:0]  inspect_desc;
  reg        inspect_parity;
  reg        inspect_stale;
  reg        inspect_port1;
  reg        inspect_port2;
  reg        inspect_stage1;
  reg        inspect_stage2;
  reg        inspect_stage3;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [25:0] inspected_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  reg        inspected_uncorrectable;

  wire inspect_launch = want_inspect;

  assign inspect_req  = inspect_valid & ~inspect_issued;
  assign inspect_addr = inspect_desc;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inspect_valid  <= 1'b0;
      inspect_issued <= 1'b0;
      inspect_queue  <= 4'd0;
      inspect_desc   <= 9'd0;
      inspect_parity <= 1'b0;
      inspect_stale  <= 1'b0;
      inspect_port1  <= 1'b0;
      inspect_port2  <= 1'b0;
      inspect_stage1 <= 1'b0;
      inspect_stage2 <= 1'b0;
      inspect_stage3 <= 1'b0;
    end else begin
      if (inspect_launch) begin
        inspect_valid  <= 1'b1;
        inspect_issued <= 1'b0;
        inspect_queue  <= visit;
        inspect_desc   <= scan_head;
        inspect_parity <= scan_expired_parity;
        inspect_stale  <= head_change[visit];
      end else begin
        if (inspect_stage3)
          inspect_valid <= 1'b0;
        if (inspect_grant)
          inspect_issued <= 1'b1;
        inspect_stale <= inspect_stale | head_change[inspect_queue];
      end
      inspect_stage1 <= inspect_grant;
      inspect_stage2 <= inspect_stage1;
      inspect_stage3 <= inspect_stage2;
      inspect_port1  <= inspect_port;
      inspect_port2  <= inspect_port1;
    end
  end

  // Hold the decoded entry before deciding
  wire inspected_clk;

  rlu_clock_gate u_inspected_gate (
    .clk         (clk),
    .enable      (inspect_stage2),
    .test_enable (scan_en),
    .gated_clk   (inspected_clk)
  );

  always @(posedge inspected_clk or negedge rst_n) begin
    if (!rst_n) begin
      inspected_entry         <= 26'd0;
      inspected_uncorrectable <= 1'b0;
    end else begin
      inspected_entry         <= inspect_port2 ? read_b_data : read_a_data;
      inspected_uncorrectable <= inspect_port2 ? read_b_uncorrectable : read_a_uncorrectable;
    end
  end

  // Decide the purge from this term alone, which sees every decoded field
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] inspected_type = inspected_entry[25:22];
  /* verilator lint_on UNUSEDSIGNAL */

  wire purge_allowed = ~inspected_uncorrectable;

  wire decide = inspect_stage3 & purge_allowed & ~inspect_stale & ~head_change[inspect_queue]
              & credit_available & ~slot_valid;

  assign reserve    = decide;
  assign purge_busy = slot_valid | inspect_stage3;

  // Purge slot, one purge at a time
  reg       slot_started;
  reg [3:0] slot_queue;
  reg [8:0] slot_desc;
  reg       slot_parity;
  reg       slot_stale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      slot_started <= 1'b0;
      slot_queue   <= 4'd0;
      slot_desc    <= 9'd0;
      slot_parity  <= 1'b0;
      slot_stale   <= 1'b0;
    end else begin
      if (decide) begin
        slot_valid   <= 1'b1;
        slot_started <= 1'b0;
        slot_queue   <= inspect_queue;
        slot_desc    <= inspect_desc;
        slot_parity  <= inspect_parity;
        slot_stale   <= 1'b0;
      end else begin
        if (purge_drop | purge_finish)
          slot_valid <= 1'b0;
        if (purge_start)
          slot_started <= 1'b1;
        slot_stale <= slot_stale | (head_change[slot_queue] & ~slot_started);
      end
    end
  end

  assign purge_valid  = slot_valid & ~slot_started;
  assign purge_queue  = slot_queue;
  assign purge_desc   = slot_desc;
  assign purge_parity = slot_parity;
  assign purge_stale  = slot_stale;

  // Sweep all timestamps every 4096 ticks
  localparam SWEEP_IDLE  = 3'd0;
  localparam SWEEP_READ  = 3'd1;
  localparam SWEEP_WAIT  = 3'd2;
  localparam SWEEP_CHECK = 3'd3;
  localparam SWEEP_WRITE = 3'd4;

  reg [2:0] sweep_state;
  reg [8:0] sweep_index;
  reg       sweep_cancel;
  reg       sweep_turn;

  wire sweep_want  = (sweep_state == SWEEP_READ) | (sweep_state == SWEEP_WRITE);
  wire sweep_grant;
  wire stamp_hit   = stamp_write & (stamp_desc == sweep_index);
  wire cancel_now  = sweep_cancel | stamp_hit;

  wire [14:0] sweep_age  = now - ts_rdata[14:0];
  wire        sweep_old  = sweep_age[14] & (sweep_age[13:0] != 14'd0);
  wire        sweep_fix  = ~(^ts_rdata) & sweep_old & ~cancel_now;
  wire        sweep_last = (sweep_index == 9'd511);
  wire        trigger    = (now[11:0] == 12'd0) & time_low_nonzero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state  <= SWEEP_IDLE;
      sweep_index  <= 9'd0;
      sweep_cancel <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (trigger) begin
            sweep_state <= SWEEP_READ;
            sweep_index <= 9'd0;
          end
        end
        SWEEP_READ: begin
          if (sweep_grant) begin
            sweep_state  <= SWEEP_WAIT;
            sweep_cancel <= 1'b0;
          end
        end
        SWEEP_WAIT: begin
          sweep_state  <= SWEEP_CHECK;
          sweep_cancel <= cancel_now;
        end
        SWEEP_CHECK: begin
          sweep_cancel <= cancel_now;
          if (sweep_fix)
            sweep_state <= SWEEP_WRITE;
          else if (sweep_last)
            sweep_state <= SWEEP_IDLE;
          else begin
            sweep_state <= SWEEP_READ;
            sweep_index <= sweep_index + 9'd1;
          end
        end
        default: begin
          sweep_cancel <= cancel_now;
          if (cancel_now | sweep_grant) begin
            if (sweep_last)
              sweep_state <= SWEEP_IDLE;
            else begin
              sweep_state <= SWEEP_READ;
              sweep_index <= sweep_index + 9'd1;
            end
          end
        end
      endcase
    end
  end

  // Share the timestamp SRAM: header writes first, then scanner and sweep in turn
  wire contest = want_stamp & sweep_want & ~stamp_write;

  assign stamp_grant = want_stamp & ~stamp_write & (~sweep_want | ~sweep_turn);
  assign sweep_grant = sweep_want & ~stamp_write & (~want_stamp | sweep_turn) & ~((sweep_state == SWEEP_WRITE) & cancel_now);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_turn <= 1'b0;
    else if (contest)
      sweep_turn <= ~sweep_turn;
  end

  // Form the timestamp word with even parity
  wire        sweep_write = sweep_grant & (sweep_state == SWEEP_WRITE);
  wire [14:0] stamp_time  = stamp_write ? now : {~now[14], now[13:0]};

  // Inject only into a timestamp that header capture writes, never into a
  // sweep rewrite, so that the error lands on the next header as specified
  assign inject_stamp_used = inject_stamp & stamp_write;

  assign ts_en    = stamp_write | stamp_grant | sweep_grant;
  assign ts_write = stamp_write | sweep_write;
  assign ts_addr  = stamp_write ? stamp_desc : stamp_grant ? scan_head : sweep_index;
  assign ts_wdata = {(^stamp_time) ^ inject_stamp_used, stamp_time};

endmodule
