// Free list

module rlu_quad_free_list (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output wire        alloc_valid,
  output wire [8:0]  alloc_desc,
  output wire        alloc_refuse,
  input  wire        alloc_take,

  input  wire        deq_done_valid,
  input  wire [8:0]  deq_done_desc,
  input  wire        discard_free,
  input  wire [8:0]  discard_desc,
  output wire        free_room,

  input  wire        enq_write,
  input  wire        inject_link,
  input  wire [5:0]  inject_mask,
  output wire        inject_used,

  output reg         free_write_valid,
  output reg  [8:0]  free_write_addr,
  output reg  [31:0] free_write_word,

  output wire        pop_req,
  output wire [8:0]  pop_addr,
  input  wire        pop_grant,
  input  wire        pop_port,
  input  wire [8:0]  read_a_next,
  input  wire        read_a_corrected,
  input  wire        read_a_uncorrectable,
  input  wire [8:0]  read_b_next,
  input  wire        read_b_corrected,
  input  wire        read_b_uncorrectable,

  output reg         stopped,
  output reg  [9:0]  free_count,
  output wire        corrected_event
);

  genvar i;

  // Capture done reports
  reg       done_valid;
  reg [8:0] done_desc;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_desc  <= 9'd0;
    end else begin
      done_valid <= deq_done_valid;
      done_desc  <= deq_done_desc;
    end
  end

  // Free side cache, two pushes a cycle
  reg  [1:0]  fifo_wr_ptr;
  reg  [1:0]  fifo_rd_ptr;
  reg  [2:0]  fifo_count;
  wire [35:0] fifo_flat;

  wire [1:0] fifo_wr_next = fifo_wr_ptr + 2'd1;
  wire       fifo_push_a  = done_valid;
  wire       fifo_push_b  = discard_free;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_fifo
      wire      push_a = fifo_push_a & (fifo_wr_ptr == i);
      wire      push_b = fifo_push_b & ((fifo_push_a ? fifo_wr_next : fifo_wr_ptr) == i);
      wire      entry_clk;
      reg [8:0] entry;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_a | push_b),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 9'd0;
        else if (push_a)
          entry <= done_desc;
        else
          entry <= discard_desc;
      end

      assign fifo_flat[i*9 +: 9] = entry;
    end
  endgenerate

  wire       fifo_nonempty = (fifo_count != 3'd0);
  wire [8:0] fifo_head     = fifo_flat[fifo_rd_ptr*9 +: 9];

  assign free_room = (fifo_count <= 3'd2);

  // Allocation side cache
  reg  [1:0]  cache_wr_ptr;
  reg  [1:0]  cache_rd_ptr;
  reg  [2:0]  cache_count;
  wire [35:0] cache_flat;

  reg  [9:0] init_next;
  reg  [8:0] list_head;
  reg  [8:0] list_tail;
  reg  [9:0] list_count;
  reg        pop_busy;

  wire cache_room = (cache_count != 3'd4);
  wire init_done  = init_next[9];
  wire list_ready = cache_room & ~fifo_nonempty & init_done & ~stopped & ~pop_busy;

  // Refill from freed descriptors first, then never-used ones, then the list
  wire from_fifo  = cache_room & fifo_nonempty;
  wire from_init  = cache_room & ~fifo_nonempty & ~init_done;
  wire from_last  = list_ready & (list_count == 10'd1);
  wire from_pop   = pop_req & pop_grant;
  wire cache_push = from_fifo | from_init | from_last | from_pop;

  wire [8:0] cache_in = from_fifo ? fifo_head
                      : from_init ? init_next[8:0]
                      : list_head;

  assign pop_req  = list_ready & (list_count > 10'd1);
  assign pop_addr = list_head;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_cache
      wire      entry_clk;
      reg [8:0] entry;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (cache_push & (cache_wr_ptr == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= 9'd0;
        else
          entry <= cache_in;
      end

      assign cache_flat[i*9 +: 9] = entry;
    end
  endgenerate

  assign alloc_valid  = (cache_count != 3'd0);
  assign alloc_desc   = cache_flat[cache_rd_ptr*9 +: 9];
  assign alloc_refuse = (cache_count == 3'd0) & ((free_count == 10'd0) | (stopped & ~fifo_nonempty));

  // Spill freed descriptors to the list when the allocation cache is full
  wire to_list    = fifo_nonempty & ~cache_room;
  wire fifo_pop   = from_fifo | to_list;
  wire list_write = to_list & ~stopped & (list_count != 10'd0);
  wire list_first = to_list & ~stopped & (list_count == 10'd0);

  wire [31:0] link_word;

  rlu_quad_secded_enc u_enc (
    .data ({17'd0, fifo_head}),
    .word (link_word)
  );

  assign inject_used = inject_link & list_write & ~enq_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_write_valid <= 1'b0;
    else
      free_write_valid <= list_write;
  end

  wire free_write_clk;

  rlu_clock_gate u_free_write_gate (
    .clk         (clk),
    .enable      (list_write),
    .test_enable (scan_en),
    .gated_clk   (free_write_clk)
  );

  always @(posedge free_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_write_addr <= 9'd0;
      free_write_word <= 32'd0;
    end else begin
      free_write_addr <= list_tail;
      free_write_word <= link_word ^ {inject_used ? inject_mask : 6'd0, 26'd0};
    end
  end

  // Follow the pop read to its data
  reg pop_stage1;
  reg pop_stage2;
  reg pop_port1;
  reg pop_port2;

  wire [8:0] pop_next          = pop_port2 ? read_b_next : read_a_next;
  wire       pop_corrected     = pop_port2 ? read_b_corrected : read_a_corrected;
  wire       pop_uncorrectable = pop_port2 ? read_b_uncorrectable : read_a_uncorrectable;

  assign corrected_event = pop_stage2 & pop_corrected & ~pop_uncorrectable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_stage1 <= 1'b0;
      pop_stage2 <= 1'b0;
      pop_port1  <= 1'b0;
      pop_port2  <= 1'b0;
      pop_busy   <= 1'b0;
      stopped    <= 1'b0;
    end else begin
      pop_stage1 <= from_pop;
      pop_stage2 <= pop_stage1;
      pop_port1  <= pop_port;
      pop_port2  <= pop_port1;

      if (from_pop)
        pop_busy <= 1'b1;
      else if (pop_stage2)
        pop_busy <= 1'b0;

      // Never take a next pointer from an uncorrectable entry
      if (pop_stage2 & pop_uncorrectable)
        stopped <= 1'b1;
    end
  end

  // List head, tail and length, on a clock that runs only when the list
  // takes or gives a descriptor
  wire list_clk;

  rlu_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_first | list_write | pop_stage2 | from_last | from_pop),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_head  <= 9'd0;
      list_tail  <= 9'd0;
      list_count <= 10'd0;
    end else begin
      if (list_first)
        list_head <= fifo_head;
      else if (pop_stage2 & ~pop_uncorrectable)
        list_head <= pop_next;

      if (list_first | list_write)
        list_tail <= fifo_head;

      if (list_first | list_write)
        list_count <= list_count + 10'd1;
      else if (from_last | from_pop)
        list_count <= list_count - 10'd1;
    end
  end

  // Initialization counter, which runs only after reset
  wire init_clk;

  rlu_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (from_init),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always @(posedge init_clk or negedge rst_n) begin
    if (!rst_n)
      init_next <= 10'd0;
    else
      init_next <= init_next + 10'd1;
  end

  // Cache pointers and free count
  wire [1:0] frees = {1'b0, done_valid} + {1'b0, discard_free};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr  <= 2'd0;
      fifo_rd_ptr  <= 2'd0;
      fifo_count   <= 3'd0;
      cache_wr_ptr <= 2'd0;
      cache_rd_ptr <= 2'd0;
      cache_count  <= 3'd0;
      free_count   <= 10'd512;
    end else begin
      fifo_wr_ptr <= fifo_wr_ptr + frees;
      if (fifo_pop)
        fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
      fifo_count <= fifo_count + {1'b0, frees} - {2'd0, fifo_pop};

      if (cache_push)
        cache_wr_ptr <= cache_wr_ptr + 2'd1;
      if (alloc_take)
        cache_rd_ptr <= cache_rd_ptr + 2'd1;
      cache_count <= cache_count + {2'd0, cache_push} - {2'd0, alloc_take};

      free_count <= free_count + {8'd0, frees} - {9'd0, alloc_take};
    end
  end

endmodule
