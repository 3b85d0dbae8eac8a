// AXI4-Lite master and monitor

  bit axi_lock = 0;
  int axi_write_pending = 0;
  int axi_read_pending = 0;
  int bready_rate = 0;
  int rready_rate = 0;
  bit axi_last_bvalid = 0;
  bit axi_last_bready = 0;
  bit [1:0] axi_last_bresp = 0;
  bit axi_last_rvalid = 0;
  bit axi_last_rready = 0;
  bit [33:0] axi_last_rpayload = 0;
  int table_accesses = 0;
  bit table_write_lost = 0;

  // Result of one transfer
  typedef struct {
    bit [1:0] resp;
    bit [31:0] data;
    bit dropped;
    longint accepted;
    longint answered;
  } axi_result_t;

  // Check the slave at every axi_clk edge
  always @(posedge axi_clk) begin
    bit was_active;
    was_active = axi_active;
    axi_active = axi_stage2;
    axi_stage2 = axi_stage1;
    axi_stage1 = axi_rst_n;
    if (!was_active)
      axi_reset_edges++;
    else
      axi_reset_edges = 0;

    if (checking) begin
      // Slave quiet while either reset holds
      if (!was_active && axi_reset_edges >= 2) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
            s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          model_error($sformatf("AXI active in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                                s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        axi_write_pending = 0;
        axi_read_pending = 0;
      end
      if (core_reset_edges >= 1 && !rst_n) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          model_error($sformatf("AXI ready in core reset: awready %b wready %b arready %b", s_axi_awready,
                                s_axi_wready, s_axi_arready));
      end

      // Responses only for accepted transfers, held until taken
      if (was_active && axi_reset_edges == 0) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          model_error("AXI handshake output unknown");
        if (axi_last_bvalid && !axi_last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_last_bresp))
          model_error($sformatf("bvalid %b bresp %b changed before bready (was %b)", s_axi_bvalid, s_axi_bresp,
                                axi_last_bresp));
        if (axi_last_rvalid && !axi_last_rready &&
            (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_last_rpayload))
          model_error("rvalid or read data changed before rready");
        if (s_axi_bvalid === 1'b1 && axi_write_pending == 0)
          model_error("bvalid without an accepted write");
        if (s_axi_rvalid === 1'b1 && axi_read_pending == 0)
          model_error("rvalid without an accepted read");
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          axi_write_pending++;
        if (s_axi_bvalid === 1'b1 && s_axi_bready)
          axi_write_pending--;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          axi_read_pending++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready)
          axi_read_pending--;
      end
    end
    axi_last_bvalid = s_axi_bvalid === 1'b1;
    axi_last_bready = s_axi_bready;
    axi_last_bresp = s_axi_bresp;
    axi_last_rvalid = s_axi_rvalid === 1'b1;
    axi_last_rready = s_axi_rready;
    axi_last_rpayload = {s_axi_rresp, s_axi_rdata};
  end

  // Serve users of the port in the order in which they ask
  int axi_ticket_next = 0;
  int axi_ticket_serving = 0;

  task automatic axi_acquire();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    while (axi_ticket_serving != ticket)
      @(posedge axi_clk);
    axi_lock = 1;
  endtask

  task automatic axi_release();
    axi_lock = 0;
    axi_ticket_serving++;
  endtask

  // Transfer dropped by an AXI reset that began after it
  int axi_reset_epoch = 0;

  always @(negedge axi_rst_n)
    axi_reset_epoch++;

  function automatic bit axi_dropped(int epoch);
    return axi_reset_epoch != epoch && (!axi_rst_n || axi_reset_edges >= 1);
  endfunction

  // Step to just after the next edge, where the bench drives the port away from the design's flops
  task automatic axi_edge();
    @(posedge axi_clk);
    #1;
  endtask

  // Step to just after the edge at which a response may be taken. While the ready is held high and no
  // reset has come, an edge without a response is passed at the edge itself, since a step 1 ns after it
  // would only drive the same ready and evaluate the design once more
  task automatic axi_wait_answer(input int epoch, input bit read);
    @(posedge axi_clk);
    while ((read ? s_axi_rready && rready_rate >= 100 && s_axi_rvalid !== 1'b1 :
                   s_axi_bready && bready_rate >= 100 && s_axi_bvalid !== 1'b1) && axi_reset_epoch == epoch)
      @(posedge axi_clk);
    #1;
  endtask

  // Write without the lock; order 0: together, 1: address first, 2: data first
  task automatic axi_write_raw(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                               input int order, output axi_result_t result);
    bit address_done;
    bit data_done;
    int epoch;
    #1;
    epoch = axi_reset_epoch;
    result = '{default: 0};
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_awvalid <= order != 2;
    s_axi_wvalid <= order != 1;
    address_done = 0;
    data_done = 0;
    // Raise the late channel one edge later, never waiting for a ready
    while (!(address_done && data_done)) begin
      axi_edge();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1;
        s_axi_awvalid <= 0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1;
        s_axi_wvalid <= 0;
      end
      if (!address_done && !s_axi_awvalid)
        s_axi_awvalid <= 1;
      if (!data_done && !s_axi_wvalid)
        s_axi_wvalid <= 1;
      if (!(address_done && data_done) && axi_dropped(epoch)) begin
        s_axi_awvalid <= 0;
        s_axi_wvalid <= 0;
        result.dropped = 1;
        return;
      end
    end
    result.accepted = cycle;
    s_axi_bready <= $urandom_range(99) < bready_rate;
    forever begin
      axi_wait_answer(epoch, 1'b0);
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
      if (axi_dropped(epoch)) begin
        s_axi_bready <= 0;
        result.dropped = 1;
        return;
      end
      s_axi_bready <= $urandom_range(99) < bready_rate;
    end
    result.resp = s_axi_bresp;
    result.answered = cycle;
    s_axi_bready <= 0;
  endtask

  task automatic axi_read_raw(input bit [15:0] address, output axi_result_t result);
    int epoch;
    #1;
    epoch = axi_reset_epoch;
    result = '{default: 0};
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    forever begin
      axi_edge();
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        break;
      if (axi_dropped(epoch)) begin
        s_axi_arvalid <= 0;
        result.dropped = 1;
        return;
      end
    end
    result.accepted = cycle;
    s_axi_arvalid <= 0;
    s_axi_rready <= $urandom_range(99) < rready_rate;
    forever begin
      axi_wait_answer(epoch, 1'b1);
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        break;
      if (axi_dropped(epoch)) begin
        s_axi_rready <= 0;
        result.dropped = 1;
        return;
      end
      s_axi_rready <= $urandom_range(99) < rready_rate;
    end
    result.resp = s_axi_rresp;
    result.data = s_axi_rdata;
    result.answered = cycle;
    s_axi_rready <= 0;
    if ($isunknown({s_axi_rresp, s_axi_rdata}))
      model_error($sformatf("read of %04h returned unknown bits %b %h", address, s_axi_rresp, s_axi_rdata));
  endtask

  // Locked single transfers
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output axi_result_t result);
    axi_acquire();
    @(posedge axi_clk);
    axi_write_raw(address, data, 4'hf, $urandom_range(2), result);
    axi_release();
  endtask

  task automatic axi_read(input bit [15:0] address, output axi_result_t result);
    axi_acquire();
    @(posedge axi_clk);
    axi_read_raw(address, result);
    axi_release();
  endtask

  // Write a register that must answer OKAY
  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    axi_result_t result;
    axi_write(address, data, result);
    if (result.resp !== RESP_OKAY)
      model_error($sformatf("write %08h to %04h answered %b", data, address, result.resp));
  endtask

  // Read a register and compare the bits in a mask
  task automatic reg_check(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                           input string name);
    axi_result_t result;
    axi_read(address, result);
    if (result.resp !== RESP_OKAY)
      model_error($sformatf("read of %s (%04h) answered %b", name, address, result.resp));
    else if ((result.data & mask) !== (expected & mask))
      model_error($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", name, address, result.data,
                            expected, mask));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    if (result.resp !== RESP_OKAY)
      model_error($sformatf("read of %04h answered %b", address, result.resp));
    data = result.data;
  endtask

  // Table writes keep both versions visible until the write is answered
  task automatic write_l0(input int index, input bit [14:0] entry);
    axi_result_t result;
    axi_acquire();
    @(posedge axi_clk);
    routes.begin_l0_write(index, entry, cycle);
    axi_write_raw(l0_address(index), {17'd0, entry}, 4'hf, $urandom_range(2), result);
    axi_release();
    table_accesses++;
    if (result.dropped || result.resp !== RESP_OKAY)
      table_write_lost = 1;
    if (result.resp !== RESP_OKAY)
      model_error($sformatf("L0[%0d] write answered %b", index, result.resp));
    else
      routes.end_l0_write(index, result.answered);
  endtask

  task automatic write_l1(input int index, input bit [14:0] entry);
    axi_result_t result;
    axi_acquire();
    @(posedge axi_clk);
    routes.begin_l1_write(index, entry, cycle);
    axi_write_raw(l1_address(index), {17'd0, entry}, 4'hf, $urandom_range(2), result);
    axi_release();
    table_accesses++;
    if (result.dropped || result.resp !== RESP_OKAY)
      table_write_lost = 1;
    if (result.resp !== RESP_OKAY)
      model_error($sformatf("L1[%0d] write answered %b", index, result.resp));
    else
      routes.end_l1_write(index, result.answered);
  endtask

  // Table read-back with parity flags
  task automatic check_l0(input int index);
    table_accesses++;
    reg_check(l0_address(index), routes.l0_readback(index), 32'hffff_ffff, $sformatf("L0[%0d]", index));
  endtask

  task automatic check_l1(input int index);
    table_accesses++;
    reg_check(l1_address(index), routes.l1_readback(index), 32'hffff_ffff, $sformatf("L1[%0d]", index));
  endtask
