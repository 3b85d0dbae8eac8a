// Design invariants bound to RTL modules

// Each checker is bound to an RTL module type and sees only that module's own signals. The bench itself
// stays at the ports, so these are compiled beside it only by the project's own invariant check, which runs
// every run of each bench on the RTL. They see no mutant and no netlist.

// Link SRAM wrapper: read data loads only in the cycle after a read, and the macro's output moves only then
module rlu_link_sram_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        a_en,
  input logic        a_write,
  input logic        a_read,
  input logic [31:0] a_dout,
  input logic        b_en,
  input logic        b_write,
  input logic        b_read,
  input logic [31:0] b_dout
);

  logic        a_read_before;
  logic        b_read_before;
  logic [31:0] a_dout_before;
  logic [31:0] b_dout_before;
  logic        started = 1'b0;

  // Judge nothing before the first reset, while the registers are still unknown
  always @(negedge rst_n)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_before <= 1'b0;
      b_read_before <= 1'b0;
    end else if (started) begin
      assert (a_read === a_read_before)
        else $error("invariant: link SRAM port A read-data load enable %b, read in the cycle before %b", a_read,
                    a_read_before);
      assert (b_read === b_read_before)
        else $error("invariant: link SRAM port B read-data load enable %b, read in the cycle before %b", b_read,
                    b_read_before);
      assert (a_read_before || a_dout === a_dout_before)
        else $error("invariant: link SRAM port A output changed from %08h to %08h without a read", a_dout_before,
                    a_dout);
      assert (b_read_before || b_dout === b_dout_before)
        else $error("invariant: link SRAM port B output changed from %08h to %08h without a read", b_dout_before,
                    b_dout);
      a_read_before <= a_en & ~a_write;
      b_read_before <= b_en & ~b_write;
    end
    a_dout_before <= a_dout;
    b_dout_before <= b_dout;
  end

endmodule

// Link scheduler: a descriptor that the free list pops has no write pending in the write buffer
module rlu_link_sched_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        pop_req,
  input logic [8:0]  pop_addr,
  input logic [3:0]  valid,
  input logic [35:0] addr_flat
);

  logic started = 1'b0;

  always @(negedge rst_n)
    started <= 1'b1;

  always @(posedge clk) begin
    if (started && rst_n && pop_req)
      for (int k = 0; k < 4; k++)
        assert (!(valid[k] && addr_flat[k*9 +: 9] == pop_addr))
          else $error("invariant: free-list pop of descriptor %0d while write-buffer entry %0d writes it", pop_addr,
                      k);
  end

endmodule

// Aging scanner: a purge starts only on a head that has not changed since its inspection
module rlu_aging_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic        inspect_launch,
  input logic [3:0]  visit,
  input logic [3:0]  inspect_queue,
  input logic        decide,
  input logic [3:0]  slot_queue,
  input logic [8:0]  slot_desc,
  input logic [15:0] head_change,
  input logic        purge_start
);

  logic inspect_changed;
  logic slot_changed;
  logic started = 1'b0;

  always @(negedge rst_n)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inspect_changed <= 1'b0;
      slot_changed <= 1'b0;
    end else if (started) begin
      assert (!(purge_start && (slot_changed || head_change[slot_queue])))
        else $error("invariant: purge of descriptor %0d in queue %0d starts after its head changed", slot_desc,
                    slot_queue);
      if (inspect_launch)
        inspect_changed <= head_change[visit];
      else
        inspect_changed <= inspect_changed | head_change[inspect_queue];
      if (decide)
        slot_changed <= inspect_changed | head_change[inspect_queue];
      else
        slot_changed <= slot_changed | head_change[slot_queue];
    end
  end

endmodule

bind rlu_sram_2p_512x32 rlu_link_sram_invariants u_invariants (
  .clk     (clk),
  .rst_n   (rst_n),
  .a_en    (a_en),
  .a_write (a_write),
  .a_read  (a_read),
  .a_dout  (a_dout),
  .b_en    (b_en),
  .b_write (b_write),
  .b_read  (b_read),
  .b_dout  (b_dout)
);

bind rlu_quad_link_sched rlu_link_sched_invariants u_invariants (
  .clk       (clk),
  .rst_n     (rst_n),
  .pop_req   (pop_req),
  .pop_addr  (pop_addr),
  .valid     (valid),
  .addr_flat (addr_flat)
);

bind rlu_quad_aging rlu_aging_invariants u_invariants (
  .clk            (clk),
  .rst_n          (rst_n),
  .inspect_launch (inspect_launch),
  .visit          (visit),
  .inspect_queue  (inspect_queue),
  .decide         (decide),
  .slot_queue     (slot_queue),
  .slot_desc      (slot_desc),
  .head_change    (head_change),
  .purge_start    (purge_start)
);
