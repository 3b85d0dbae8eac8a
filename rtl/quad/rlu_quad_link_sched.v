// Link scheduler

module rlu_quad_link_sched (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        write_a_valid,
  input  wire [8:0]  write_a_addr,
  input  wire [31:0] write_a_word,
  input  wire        write_b_valid,
  input  wire [8:0]  write_b_addr,
  input  wire [31:0] write_b_word,
  output reg         write_room,

  input  wire        free_write_valid,
  input  wire [8:0]  free_write_addr,
  input  wire [31:0] free_write_word,

  input  wire        remove_req,
  input  wire [8:0]  remove_addr,
  output wire        remove_grant,
  output wire        remove_port,

  input  wire        pop_req,
  input  wire [8:0]  pop_addr,
  output wire        pop_grant,
  output wire        pop_port,

  input  wire        inspect_req,
  input  wire [8:0]  inspect_addr,
  output wire        inspect_grant,
  output wire        inspect_port,

  output wire        sram_a_en,
  output wire        sram_a_write,
  output wire [8:0]  sram_a_addr,
  output wire [31:0] sram_a_wdata,
  input  wire [31:0] sram_a_rdata,
  output wire        sram_b_en,
  output wire        sram_b_write,
  output wire [8:0]  sram_b_addr,
  output wire [31:0] sram_b_wdata,
  input  wire [31:0] sram_b_rdata,

  output wire [25:0] read_a_data,
  output wire        read_a_corrected,
  output wire        read_a_uncorrectable,
  output wire [25:0] read_b_data,
  output wire        read_b_corrected,
  output wire        read_b_uncorrectable
);

  genvar i;

  // Write buffer, four entries, two pushes and two pops a cycle
  reg  [1:0]   wr_ptr;
  reg  [1:0]   rd_ptr;
  reg  [2:0]   count;
  reg  [3:0]   valid;
  wire [35:0]  addr_flat;
  wire [127:0] word_flat;

  wire [1:0] wr_next = wr_ptr + 2'd1;
  wire [1:0] rd_next = rd_ptr + 2'd1;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_write
      wire       push_a = write_a_valid & (wr_ptr == i);
      wire       push_b = write_b_valid & (wr_next == i);
      wire       entry_clk;
      reg  [8:0] addr;
      reg [31:0] word;

      rlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_a | push_b),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          addr <= 9'd0;
          word <= 32'd0;
        end else if (push_a) begin
          addr <= write_a_addr;
          word <= write_a_word;
        end else begin
          addr <= write_b_addr;
          word <= write_b_word;
        end
      end

      assign addr_flat[i*9 +: 9]   = addr;
      assign word_flat[i*32 +: 32] = word;
    end
  endgenerate

  // Hold a read behind every pending write to its address
  function pending_write;
    input [8:0] read_addr;
    input [3:0] entry_valid;
    input [35:0] entry_addr;
    input       free_valid;
    input [8:0] free_addr;
    integer k;
    begin
      pending_write = free_valid & (free_addr == read_addr);
      for (k = 0; k < 4; k = k + 1)
        if (entry_valid[k] & (entry_addr[k*9 +: 9] == read_addr))
          pending_write = 1'b1;
    end
  endfunction

  wire remove_hazard  = pending_write(remove_addr, valid, addr_flat, free_write_valid, free_write_addr);
  wire pop_hazard     = pending_write(pop_addr, valid, addr_flat, free_write_valid, free_write_addr);
  wire inspect_hazard = pending_write(inspect_addr, valid, addr_flat, free_write_valid, free_write_addr);

  // Rank the requests: free write, removal, free pop, first write, inspection, second write
  localparam FREE_WRITE = 0;
  localparam REMOVE     = 1;
  localparam POP        = 2;
  localparam WRITE0     = 3;
  localparam INSPECT    = 4;
  localparam WRITE1     = 5;

  wire [5:0] eligible;

  assign eligible[FREE_WRITE] = free_write_valid;
  assign eligible[REMOVE]     = remove_req & ~remove_hazard;
  assign eligible[POP]        = pop_req & ~pop_hazard;
  assign eligible[WRITE0]     = valid[rd_ptr];
  assign eligible[INSPECT]    = inspect_req & ~inspect_hazard;
  assign eligible[WRITE1]     = valid[rd_ptr] & valid[rd_next];

  // Give port A the first request and port B the second
  wire [5:0] select_a = eligible & (~eligible + 6'd1);
  wire [5:0] rest     = eligible & ~select_a;
  wire [5:0] select_b = rest & (~rest + 6'd1);
  wire [5:0] grant    = select_a | select_b;

  assign remove_grant  = grant[REMOVE];
  assign remove_port   = select_b[REMOVE];
  assign pop_grant     = grant[POP];
  assign pop_port      = select_b[POP];
  assign inspect_grant = grant[INSPECT];
  assign inspect_port  = select_b[INSPECT];

  wire [8:0]  write0_addr = addr_flat[rd_ptr*9 +: 9];
  wire [31:0] write0_word = word_flat[rd_ptr*32 +: 32];
  wire [8:0]  write1_addr = addr_flat[rd_next*9 +: 9];
  wire [31:0] write1_word = word_flat[rd_next*32 +: 32];

  function [8:0] port_addr;
    input [5:0] select;
    input [8:0] free_addr;
    input [8:0] remove_read;
    input [8:0] pop_read;
    input [8:0] first_addr;
    input [8:0] inspect_read;
    input [8:0] second_addr;
    begin
      port_addr = ({9{select[FREE_WRITE]}} & free_addr)
                | ({9{select[REMOVE]}} & remove_read)
                | ({9{select[POP]}} & pop_read)
                | ({9{select[WRITE0]}} & first_addr)
                | ({9{select[INSPECT]}} & inspect_read)
                | ({9{select[WRITE1]}} & second_addr);
    end
  endfunction

  assign sram_a_en    = |select_a;
  assign sram_a_write = select_a[FREE_WRITE] | select_a[WRITE0];
  assign sram_a_addr  = port_addr(select_a, free_write_addr, remove_addr, pop_addr, write0_addr, inspect_addr, write1_addr);
  assign sram_a_wdata = select_a[FREE_WRITE] ? free_write_word : write0_word;

  assign sram_b_en    = |select_b;
  assign sram_b_write = select_b[FREE_WRITE] | select_b[WRITE0] | select_b[WRITE1];
  assign sram_b_addr  = port_addr(select_b, free_write_addr, remove_addr, pop_addr, write0_addr, inspect_addr, write1_addr);
  assign sram_b_wdata = select_b[WRITE0] ? write0_word : write1_word;

  // Retire performed writes and take new ones
  wire [1:0] pops   = {1'b0, grant[WRITE0]} + {1'b0, grant[WRITE1]};
  wire [1:0] pushes = {1'b0, write_a_valid} + {1'b0, write_b_valid};
  wire [2:0] count_next = count + {1'b0, pushes} - {1'b0, pops};

  integer k;
  reg [3:0] valid_next;

  always @(*) begin
    valid_next = valid;
    for (k = 0; k < 4; k = k + 1) begin
      if (grant[WRITE0] & (rd_ptr == k[1:0]))
        valid_next[k] = 1'b0;
      if (grant[WRITE1] & (rd_next == k[1:0]))
        valid_next[k] = 1'b0;
      if (write_a_valid & (wr_ptr == k[1:0]))
        valid_next[k] = 1'b1;
      if (write_b_valid & (wr_next == k[1:0]))
        valid_next[k] = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr     <= 2'd0;
      rd_ptr     <= 2'd0;
      count      <= 3'd0;
      valid      <= 4'd0;
      write_room <= 1'b1;
    end else begin
      wr_ptr     <= wr_ptr + pushes;
      rd_ptr     <= rd_ptr + pops;
      count      <= count_next;
      valid      <= valid_next;
      write_room <= (count_next <= 3'd2);
    end
  end

  // Decode both ports
  rlu_quad_secded_dec u_dec_a (
    .word          (sram_a_rdata),
    .data          (read_a_data),
    .corrected     (read_a_corrected),
    .uncorrectable (read_a_uncorrectable)
  );

  rlu_quad_secded_dec u_dec_b (
    .word          (sram_b_rdata),
    .data          (read_b_data),
    .corrected     (read_b_corrected),
    .uncorrectable (read_b_uncorrectable)
  );

endmodule
