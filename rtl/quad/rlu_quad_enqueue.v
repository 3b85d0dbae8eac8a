// Enqueue

module rlu_quad_enqueue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        retire_valid,
  input  wire [8:0]  retire_desc,
  input  wire [3:0]  retire_queue,
  input  wire [3:0]  retire_type,
  input  wire [6:0]  retire_length,
  input  wire [3:0]  retire_port,
  input  wire [1:0]  retire_status,
  output wire        retire_take,

  input  wire [15:0] queue_stopped,

  output wire        discard_valid,
  output wire [15:0] discard_data,
  input  wire        discard_ready,

  output wire        enq_valid,
  output wire [3:0]  enq_queue,
  output wire [8:0]  enq_desc,
  output wire [14:0] enq_fields,
  input  wire        enq_meet,
  input  wire [8:0]  enq_tail,
  input  wire [14:0] enq_tail_fields,

  output wire        pending_valid,
  output wire [3:0]  pending_queue,

  input  wire        write_room,
  output wire        write_a_valid,
  output wire [8:0]  write_a_addr,
  output wire [31:0] write_a_word,
  output wire        write_b_valid,
  output wire [8:0]  write_b_addr,
  output wire [31:0] write_b_word,

  input  wire        inject_link,
  input  wire [5:0]  inject_mask,
  output wire        inject_used
);

  // Split hits from misses and table errors, and turn a hit for a stopped
  // queue away, so that the queue takes no descriptor behind its bad entry
  wire found   = (retire_status == 2'd0);
  wire stopped = queue_stopped[retire_queue];
  wire hit     = found & ~stopped;

  reg        request_valid;
  reg [8:0]  request_desc;
  reg [3:0]  request_queue;
  reg [14:0] request_fields;

  wire commit = request_valid & write_room;
  wire load   = retire_valid & hit & (~request_valid | commit);

  assign retire_take = hit ? (~request_valid | commit) : discard_ready;

  // Report a miss as reason 1, a table error as reason 2 and a stopped queue as reason 4
  reg [2:0] reason;

  always @(*) begin
    if (found)
      reason = 3'd4;
    else if (retire_status == 2'd1)
      reason = 3'd1;
    else
      reason = 3'd2;
  end

  assign discard_valid = retire_valid & ~hit;
  assign discard_data  = {reason, retire_queue, retire_desc};

  // Hold the enqueue until the write buffer has room for both words
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (load | commit)
      request_valid <= load;
  end

  wire request_clk;

  rlu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_desc   <= 9'd0;
      request_queue  <= 4'd0;
      request_fields <= 15'd0;
    end else begin
      request_desc   <= retire_desc;
      request_queue  <= retire_queue;
      request_fields <= {retire_type, retire_port, retire_length};
    end
  end

  assign enq_valid     = commit;
  assign enq_queue     = request_queue;
  assign enq_desc      = request_desc;
  assign enq_fields    = request_fields;
  assign pending_valid = request_valid;
  assign pending_queue = request_queue;

  // Write the new entry, and the old tail from its register copy
  wire [31:0] new_word;
  wire [31:0] tail_word;

  rlu_quad_secded_enc u_new_enc (
    .data ({request_fields[14:11], request_queue[1:0], request_fields[10:0], 9'd0}),
    .word (new_word)
  );

  rlu_quad_secded_enc u_tail_enc (
    .data ({enq_tail_fields[14:11], request_queue[1:0], enq_tail_fields[10:0], request_desc}),
    .word (tail_word)
  );

  assign inject_used   = commit & inject_link;
  assign write_a_valid = commit;
  assign write_a_addr  = request_desc;
  assign write_a_word  = new_word ^ {inject_used ? inject_mask : 6'd0, 26'd0};
  assign write_b_valid = commit & ~enq_meet;
  assign write_b_addr  = enq_tail;
  assign write_b_word  = tail_word;

endmodule
