// Queue state

module rlu_quad_queue_state (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         enq_valid,
  input  wire [3:0]   enq_queue,
  input  wire [8:0]   enq_desc,
  input  wire [14:0]  enq_fields,
  output wire         enq_meet,
  output wire [8:0]   enq_tail,
  output wire [14:0]  enq_tail_fields,

  input  wire [3:0]   start_queue,
  output wire [8:0]   start_head,
  output wire         start_nonempty,
  output wire         start_busy,
  output wire         start_stopped,
  input  wire         start_valid,

  input  wire         commit_valid,
  input  wire [3:0]   commit_queue,
  input  wire [8:0]   commit_next,
  input  wire         commit_uncorrectable,

  input  wire [3:0]   scan_queue,
  output wire [8:0]   scan_head,
  output wire         scan_nonempty,
  output wire         scan_stopped,
  output wire         scan_expired,
  output wire         scan_expired_parity,
  input  wire         expire_set,
  input  wire [3:0]   expire_queue,
  input  wire         expire_parity,

  output wire [15:0]  head_change,
  output wire [15:0]  nonempty,
  output wire [15:0]  stopped,
  output wire [159:0] depth_flat
);

  genvar q;

  wire [15:0] busy;
  wire [15:0] expired;
  wire [15:0] expired_parity;
  wire [15:0] met;

  wire [143:0] head_flat;
  wire [143:0] tail_flat;
  wire [239:0] fields_flat;

  // Look up the enqueue's queue
  wire [9:0] enq_count = depth_flat[enq_queue*10 +: 10];
  wire       enq_busy  = busy[enq_queue];

  // Treat a queue whose only entry is being removed as empty
  assign enq_meet        = (enq_count == 10'd0) | ((enq_count == 10'd1) & enq_busy);
  assign enq_tail        = tail_flat[enq_queue*9 +: 9];
  assign enq_tail_fields = fields_flat[enq_queue*15 +: 15];

  // Look up the removal's queue
  wire [9:0] commit_count = depth_flat[commit_queue*10 +: 10];
  wire       commit_met   = met[commit_queue];
  wire       commit_ok    = commit_valid & ~commit_uncorrectable;

  // Take the next pointer only when the removed entry is still the head and not the last
  wire commit_advance = commit_ok & ~commit_met & (commit_count != 10'd1);

  wire [9:0] count_up   = enq_count + 10'd1;
  wire [9:0] count_down = commit_count - 10'd1;

  generate
    for (q = 0; q < 16; q = q + 1) begin : g_queue
      wire enq_hit    = enq_valid & (enq_queue == q);
      wire commit_hit = commit_valid & (commit_queue == q);
      wire remove_hit = commit_ok & (commit_queue == q);
      wire start_hit  = start_valid & (start_queue == q);
      wire expire_hit = expire_set & (expire_queue == q);
      wire head_load  = (enq_hit & enq_meet) | (remove_hit & commit_advance);
      wire count_load = enq_hit ^ remove_hit;

      wire       head_clk;
      wire       tail_clk;
      wire       count_clk;
      wire       status_clk;
      reg  [8:0] head;
      reg  [8:0] tail;
      reg [14:0] fields;
      reg  [9:0] count;
      reg        filled;
      reg        busy_bit;
      reg        met_bit;
      reg        stopped_bit;
      reg        expired_bit;
      reg        parity_bit;

      // Head
      rlu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n)
          head <= 9'd0;
        else if (enq_hit & enq_meet)
          head <= enq_desc;
        else
          head <= commit_next;
      end

      // Tail and its register copy of the link fields
      rlu_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (enq_hit),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n) begin
          tail   <= 9'd0;
          fields <= 15'd0;
        end else begin
          tail   <= enq_desc;
          fields <= enq_fields;
        end
      end

      // Count
      rlu_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count  <= 10'd0;
          filled <= 1'b0;
        end else if (enq_hit) begin
          count  <= count_up;
          filled <= 1'b1;
        end else begin
          count  <= count_down;
          filled <= (commit_count != 10'd1);
        end
      end

      // Busy from head read to commit, and the other status bits, on a
      // clock that runs only in cycles with an event for this queue
      rlu_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (commit_hit | start_hit | enq_hit | expire_hit),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
      );

      always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_bit    <= 1'b0;
          met_bit     <= 1'b0;
          stopped_bit <= 1'b0;
          expired_bit <= 1'b0;
          parity_bit  <= 1'b0;
        end else begin
          if (commit_hit)
            busy_bit <= 1'b0;
          else if (start_hit)
            busy_bit <= 1'b1;

          if (commit_hit)
            met_bit <= 1'b0;
          else if (enq_hit & busy_bit & enq_meet)
            met_bit <= 1'b1;

          if (commit_hit & commit_uncorrectable)
            stopped_bit <= 1'b1;

          if (head_change[q])
            expired_bit <= 1'b0;
          else if (expire_hit)
            expired_bit <= 1'b1;

          if (expire_hit & ~expired_bit)
            parity_bit <= expire_parity;
        end
      end

      assign head_change[q]        = (enq_hit & enq_meet) | remove_hit;
      assign nonempty[q]           = filled;
      assign busy[q]               = busy_bit;
      assign met[q]                = met_bit;
      assign stopped[q]            = stopped_bit;
      assign expired[q]            = expired_bit;
      assign expired_parity[q]     = parity_bit;
      assign head_flat[q*9 +: 9]   = head;
      assign tail_flat[q*9 +: 9]   = tail;
      assign fields_flat[q*15 +: 15] = fields;
      assign depth_flat[q*10 +: 10]  = count;
    end
  endgenerate

  // Read ports
  assign start_head     = head_flat[start_queue*9 +: 9];
  assign start_nonempty = nonempty[start_queue];
  assign start_busy     = busy[start_queue];
  assign start_stopped  = stopped[start_queue];

  assign scan_head           = head_flat[scan_queue*9 +: 9];
  assign scan_nonempty       = nonempty[scan_queue];
  assign scan_stopped        = stopped[scan_queue];
  assign scan_expired        = expired[scan_queue];
  assign scan_expired_parity = expired_parity[scan_queue];

endmodule
