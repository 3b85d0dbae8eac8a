// Runs selected by +test

  bit [15:0] unmapped_addresses[10] = '{16'h0014, 16'h0100, 16'h0ffc, 16'h1400, 16'h1ffc, 16'h3000, 16'h3ffc,
                                        16'h5000, 16'h8000, 16'hfffc};

  // Register tasks that keep the model in step
  task automatic set_ttl(input int q, input int priority_level, input int value);
    reg_write(quad_address(q, REG_TTL + priority_level), value);
    quads[q].ttl[priority_level] = value & 14'h3fff;
  endtask

  task automatic set_tb_div(input int value);
    reg_write(ADDR_TB_DIV, value);
    tb_div = value & 7'h7f;
    tb_div_changed = 1;
  endtask

  task automatic set_discard_auto(input int q, input bit enable);
    discard_auto[q] = enable;
    if (!enable)
      discard_return[q].delete();
  endtask

  // Spend the discard credits a quad holds with route misses, then grant no more
  task automatic use_up_discard_credits(input int q);
    int waited;
    set_discard_auto(q, 0);
    for (int i = 0; i < discard_outstanding[q]; i++)
      send_header(q, header_for(q, 3, 3, {8'd6, 8'(i)}));
    waited = 0;
    while (discard_outstanding[q] > 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (discard_outstanding[q] != 0)
      model_error($sformatf("quad %0d: %0d discard credits left after route misses", q, discard_outstanding[q]));
  endtask

  // Wait for a number of dequeue responses on one quad
  task automatic wait_responses(input int q, input int limit);
    int waited;
    waited = 0;
    while ((command_fifo[q].size() > 0 || command_queue[q].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model_error($sformatf("quad %0d: dequeue responses missing after %0d cycles", q, limit));
  endtask

  // Destination that hits level-0 entry 0 of the small route set
  function automatic bit [15:0] hit_id(int low);
    return {8'd0, 8'(low)};
  endfunction

  // Check the present time against the mirror
  task automatic check_tb_time();
    axi_result_t result;
    longint earlier;
    longint later;
    earlier = tick;
    axi_read(ADDR_TB_TIME, result);
    later = tick;
    if (result.resp !== RESP_OKAY || result.data[31:15] != 0)
      model_error($sformatf("TB_TIME read %08h answered %b", result.data, result.resp));
    if (!tb_div_changed && (result.data[14:0] < 15'(earlier - 2) || result.data[14:0] > 15'(later + 2)))
      model_error($sformatf("TB_TIME %0d outside %0d to %0d", result.data[14:0], earlier, later));
  endtask

  // Sustained workload with uniform IDs and the table-write stream
  task automatic table_stream();
    int index;
    while (stream_on) begin
      if ($urandom_range(1) == 0) begin
        index = $urandom_range(255);
        write_l0(index, routes.l0_entry[index]);
      end else begin
        index = $urandom_range(1023);
        write_l1(index, routes.l1_entry[index]);
      end
      stream_writes++;
    end
  endtask

  task automatic test_workload();
    power_up_reset();
    program_full_routes(1);
    run_workload("lookup_rate", 8000);
    drain_and_check();
  endtask

  // Measure the lookup rate over a window after a warm-up of a quarter of it, with the table-write stream
  // running. The workload offers a header at every quad in every cycle, and a quad that offers less would
  // lower the rate for a reason that is not the design's, so the offered share is checked as well
  task automatic run_workload(input string figure, input int window);
    longint window_start;
    longint window_end;
    longint accepted_start;
    longint accepted_end;
    longint writes_start;
    bit [31:0] lookups_start;
    bit [31:0] lookups_end;
    longint ports_start;
    longint ports_end;
    longint offered_start[4];
    longint offered_end[4];
    real offered;
    real rate;
    id_mode = 0;
    out_ready_rate = 100;
    done_delay_min = 16;
    done_delay_max = 64;
    enqueue_settle = 400;
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    stream_on = 1;
    fork
      table_stream();
    join_none
    $display("[%0d] workload: warm-up", cycle);
    wait_cycles(window / 4);
    reg_read(ADDR_LOOKUPS, lookups_start);
    ports_start = accepted_total;
    window_start = cycle;
    accepted_start = accepted_total;
    writes_start = stream_writes;
    for (int q = 0; q < 4; q++)
      offered_start[q] = offered_cycles[q];
    for (int i = 0; i < window / 1000; i++) begin
      wait_cycles(1000);
      $display("[%0d] workload: %0d accepted, %0d refused, %0d table writes", cycle, accepted_total,
               refused_total, stream_writes);
    end
    window_end = cycle;
    accepted_end = accepted_total;
    for (int q = 0; q < 4; q++)
      offered_end[q] = offered_cycles[q];
    reg_read(ADDR_LOOKUPS, lookups_end);
    ports_end = accepted_total;
    rate = real'(accepted_end - accepted_start) / real'(window_end - window_start);
    $display("[%0d] workload: LOOKUPS went %0d to %0d (%0d), ports counted %0d", cycle, lookups_start,
             lookups_end, lookups_end - lookups_start, ports_end - ports_start);
    if ((lookups_end - lookups_start) > ports_end - ports_start + 64 ||
        (lookups_end - lookups_start) + 64 < ports_end - ports_start)
      model_error($sformatf("LOOKUPS advanced %0d, headers accepted at the ports %0d",
                            lookups_end - lookups_start, ports_end - ports_start));
    $display("[%0d] workload: table writes in window %0d, one per %0.1f cycles", cycle,
             stream_writes - writes_start, real'(window_end - window_start) / real'(stream_writes - writes_start + 1));

    // Offered load at each quad
    for (int q = 0; q < 4; q++) begin
      offered = real'(offered_end[q] - offered_start[q]) / real'(window_end - window_start);
      $display("[%0d] workload: quad %0d offered a header in %0.3f of the window's cycles", cycle, q, offered);
      if (offered < 0.98)
        model_error($sformatf("quad %0d offered a header in %0.3f of the workload's cycles, expected every cycle",
                              q, offered));
    end

    if (figure != "")
      $display("FIGURE %s %0.3f", figure, rate);
    else
      $display("[%0d] workload: %0.3f lookups per cycle", cycle, rate);
    if (rate < 1.8)
      model_error($sformatf("workload %0.3f lookups per cycle, below 1.8", rate));
    stream_on = 0;
    wait (!axi_lock);
  endtask

  // Queue head operations, empty dequeues and descriptor accounting
  task automatic test_queues();
    int q;
    int count;
    packet_record first;
    packet_record second;
    power_up_reset();
    program_small_routes();
    enqueue_settle = 300;

    // Dequeue an empty queue
    $display("[%0d] queues: empty dequeue", cycle);
    for (q = 0; q < 4; q++) begin
      count = response_status_count[q][1];
      send_command(q, 5);
      send_command(q, 15);
      wait_responses(q, 200);
      if (response_status_count[q][1] != count + 2)
        model_error($sformatf("quad %0d: empty queues did not answer status 1", q));
    end

    // Enqueue and dequeue one apart on a one-entry queue
    $display("[%0d] queues: one-entry queue, enqueue against dequeue", cycle);
    for (int offset = -10; offset <= 10; offset++) begin
      q = (offset + 12) % 4;
      count = quads[q].dequeued_count;
      send_header(q, header_for(q, 1, 2, hit_id(1 + (offset & 3) * 4)));
      wait_quiet(400, "one-entry setup");
      wait_cycles(40);
      first = last_record[q];
      if (offset >= 0) begin
        send_header(q, header_for(q, 1, 2, hit_id(2)));
        wait_headers(200);
        wait_cycles(offset);
        send_command(q, 6);
      end else begin
        send_command(q, 6);
        wait_cycles(-offset);
        send_header(q, header_for(q, 1, 2, hit_id(2)));
        wait_headers(200);
      end
      second = last_record[q];
      wait_cycles(60);
      send_command(q, 6);
      wait_quiet(400, "one-entry pair");
      if (quads[q].dequeued_count != count + 2)
        model_error($sformatf("quad %0d offset %0d: %0d packets dequeued, expected 2", q, offset,
                              quads[q].dequeued_count - count));
      send_command(q, 6);
      wait_quiet(400, "one-entry empty");
      if (last_response[q][27:26] != 1)
        model_error($sformatf("quad %0d offset %0d: queue not empty after both packets", q, offset));
    end

    // Back-to-back dequeues of one queue
    $display("[%0d] queues: back-to-back dequeues", cycle);
    for (q = 0; q < 4; q++) begin
      for (int depth = 1; depth <= 3; depth++) begin
        count = quads[q].dequeued_count;
        for (int i = 0; i < depth; i++)
          send_header(q, header_for(q, 3, 1, hit_id(i)));
        wait_quiet(400, "back-to-back setup");
        wait_cycles(40);
        for (int i = 0; i <= depth; i++)
          send_command(q, 13);
        wait_quiet(400, "back-to-back");
        if (quads[q].dequeued_count != count + depth || last_response[q][27:26] != 1)
          model_error($sformatf("quad %0d: %0d of %0d packets dequeued back to back, last status %0d", q,
                                quads[q].dequeued_count - count, depth, last_response[q][27:26]));
      end
    end

    // Dequeue against purge of one head
    $display("[%0d] queues: dequeue against purge", cycle);
    set_tb_div(3);
    for (q = 0; q < 4; q++) begin
      use_up_discard_credits(q);
      set_ttl(q, 3, 2);
    end
    for (int offset = -4; offset <= 4; offset++) begin
      q = (offset + 8) % 4;
      count = quads[q].dequeued_count + quads[q].purged_count;
      send_header(q, header_for(q, 0, 3, hit_id(3)));
      wait_quiet(400, "purge setup");
      wait_cycles(200);
      if (offset >= 0) begin
        discard_grants[q] = 1;
        wait_cycles(offset);
        send_command(q, 3);
      end else begin
        send_command(q, 3);
        wait_cycles(-offset);
        discard_grants[q] = 1;
      end
      wait_cycles(100);
      wait_quiet(400, "dequeue against purge");
      if (quads[q].dequeued_count + quads[q].purged_count != count + 1)
        model_error($sformatf("quad %0d offset %0d: head taken %0d times", q, offset,
                              quads[q].dequeued_count + quads[q].purged_count - count));
    end
    for (q = 0; q < 4; q++) begin
      set_ttl(q, 3, 14'h3fff);
      set_discard_auto(q, 1);
    end
    set_tb_div(127);

    // Fill queues, hold some in flight, and account for every descriptor
    $display("[%0d] queues: descriptor accounting with packets queued and in flight", cycle);
    for (q = 0; q < 4; q++) begin
      done_hold[q] = 1;
      for (int i = 0; i < 40; i++)
        send_header(q, random_header(q));
    end
    wait_quiet(2000, "fill");
    wait_cycles(40);
    for (q = 0; q < 4; q++) begin
      for (int n = 0; n < 16; n += 3)
        send_command(q, n);
    end
    wait_quiet(2000, "partial dequeue");
    wait_cycles(40);
    for (q = 0; q < 4; q++) begin
      for (int n = 0; n < 16; n++)
        if (status_flag[q][n] != (quads[q].queue[n].size() > 0))
          model_error($sformatf("quad %0d queue %0d: last status event %0d, queue holds %0d", q, n,
                                status_flag[q][n], quads[q].queue[n].size()));
      check_quad_snapshot(q, "queued and in flight");
      done_hold[q] = 0;
    end
    drain_and_check();
  endtask

  // Descriptors in flight stay owned with a full buffer and a long done delay
  task automatic test_deq_done();
    int refused_before;
    power_up_reset();
    program_small_routes();
    enqueue_settle = 300;
    $display("[%0d] deq_done: filling every buffer", cycle);
    for (int q = 0; q < 4; q++)
      header_auto[q] = 1;
    wait_cycles(1600);
    for (int q = 0; q < 4; q++)
      header_auto[q] = 0;
    wait_quiet(2000, "fill");
    wait_cycles(40);
    for (int q = 0; q < 4; q++)
      check_quad_snapshot(q, "full buffer");

    // Dequeue some packets and hold their done reports
    $display("[%0d] deq_done: dequeue with done held", cycle);
    for (int q = 0; q < 4; q++) begin
      done_hold[q] = 1;
      for (int n = 0; n < 16; n++)
        send_command(q, n);
    end
    wait_cycles(200);
    refused_before = refused_total;
    for (int q = 0; q < 4; q++)
      header_auto[q] = 1;
    wait_cycles(2000);
    for (int q = 0; q < 4; q++)
      header_auto[q] = 0;
    wait_quiet(2000, "offered while held");
    if (refused_total - refused_before < 1000)
      model_error($sformatf("only %0d headers refused while every descriptor was owned", refused_total - refused_before));
    for (int q = 0; q < 4; q++)
      check_quad_snapshot(q, "done held");

    // Release the done reports and refill
    $display("[%0d] deq_done: releasing done reports", cycle);
    done_delay_min = 1;
    done_delay_max = 4;
    for (int q = 0; q < 4; q++) begin
      done_hold[q] = 0;
      header_auto[q] = 1;
    end
    wait_cycles(400);
    drain_and_check();
  endtask

  // Core reset alone, in traffic and around AXI transfers
  longint core_reset_fall = 0;
  longint core_reset_first = 0;
  longint core_reset_last = 0;

  // First axi_clk edge to see a change of rst_n made 1 ns after the present edge n. The synchronizer passes it
  // on after edge n + 2, and axi_clk is high here only when edge n was one of its edges
  function automatic longint request_axi_edge();
    return cycle + (axi_clk ? 4 : 3);
  endfunction

  // Pulse rst_n and note the first and last edges at which the core is in reset
  task automatic core_reset_pulse(input int low_cycles);
    #1;
    rst_n = 0;
    core_reset_fall = cycle;
    core_reset_first = request_axi_edge() + 1;
    wait_cycles(low_cycles);
    #1;
    rst_n = 1;
    core_reset_last = request_axi_edge() + 1;
  endtask

  task automatic check_reset_values();
    for (int q = 0; q < 4; q++) begin
      reg_check(quad_address(q, REG_FREE), NUM_DESC, 32'hffff_ffff, $sformatf("quad %0d FREE after reset", q));
      reg_check(quad_address(q, REG_QSTOP), 0, 32'hffff_ffff, $sformatf("quad %0d QSTOP after reset", q));
      reg_check(quad_address(q, REG_COUNT_HDR), 0, 32'hffff_ffff, $sformatf("quad %0d COUNT_HDR after reset", q));
      reg_check(quad_address(q, REG_COUNT_DEQ), 0, 32'hffff_ffff, $sformatf("quad %0d COUNT_DEQ after reset", q));
      reg_check(quad_address(q, REG_ERR_STAT), 0, 32'hffff_ffff, $sformatf("quad %0d ERR_STAT after reset", q));
      reg_check(quad_address(q, REG_ERR_INJ), 0, 32'hffff_ffff, $sformatf("quad %0d ERR_INJ after reset", q));
      for (int p = 0; p < 4; p++)
        reg_check(quad_address(q, REG_TTL + p), 14'h3fff, 32'hffff_ffff, $sformatf("quad %0d TTL%0d after reset", q, p));
      for (int n = 0; n < 16; n++)
        reg_check(quad_address(q, REG_QDEPTH + n), 0, 32'hffff_ffff, $sformatf("quad %0d QDEPTH%0d after reset", q, n));
    end
    reg_check(ADDR_TB_DIV, 127, 32'hffff_ffff, "TB_DIV after reset");
    reg_check(ADDR_TBL_ERR, 0, 32'hffff_ffff, "TBL_ERR after reset");
    reg_check(ADDR_ERR_INJ, 0, 32'hffff_ffff, "ERR_INJ after reset");
    check_tb_time();
  endtask

  // Offer a read in the first axi_clk cycle after the core leaves reset
  task automatic first_cycle_read(input bit [15:0] address, input bit [31:0] expected, input string name);
    axi_result_t result;
    axi_acquire();
    wait (rst_n);
    wait_cycles(core_reset_last + 1 - cycle);
    if (!axi_clk)
      @(posedge axi_clk);
    axi_read_raw(address, result);
    axi_release();
    if (result.resp !== RESP_OKAY || result.data !== expected)
      model_error($sformatf("first-cycle read of %s answered %b %08h, expected %08h", name, result.resp,
                            result.data, expected));
    if (result.answered - core_reset_cycle > 200)
      model_error($sformatf("first-cycle read of %s took %0d cycles", name, result.answered - core_reset_cycle));
  endtask

  task automatic first_cycle_write(input bit [15:0] address, input bit [31:0] data);
    axi_result_t result;
    axi_acquire();
    wait (rst_n);
    wait_cycles(core_reset_last + 1 - cycle);
    if (!axi_clk)
      @(posedge axi_clk);
    axi_write_raw(address, data, 4'hf, 0, result);
    axi_release();
    if (result.resp !== RESP_OKAY)
      model_error($sformatf("first-cycle write to %04h answered %b", address, result.resp));
  endtask

  // A transfer accepted before the core reset takes effect and answered after it gets SLVERR
  function automatic void check_reset_answer(axi_result_t result, longint effect, string name);
    $display("[%0d] %s: accepted %0d, answered %0d with %b, reset effective %0d", cycle, name, result.accepted,
             result.answered, result.resp, effect);
    if (result.resp === RESP_SLVERR)
      slverr_seen++;
    if (result.dropped) begin
      model_error($sformatf("%s: no answer across a core reset", name));
      return;
    end
    if (result.answered > effect + 2 && result.resp !== RESP_SLVERR)
      model_error($sformatf("%s: answered %b after the core reset, expected SLVERR", name, result.resp));
    if (result.answered + 2 < effect && result.resp !== RESP_OKAY)
      model_error($sformatf("%s: answered %b before the core reset, expected OKAY", name, result.resp));
    if (result.resp === RESP_SLVERR && result.data !== 0)
      model_error($sformatf("%s: SLVERR read returned %08h, expected 0", name, result.data));
  endfunction

  // Cycles from acceptance to the reset pin, short ones and two that let the answer come first
  function automatic int reset_delay(int step);
    return step < 5 ? step : (step == 5 ? 9 : 30);
  endfunction

  // Offer one channel of a write, reset the core once it is accepted, then offer the other
  task automatic write_across_core_reset(input bit [15:0] address, input bit [31:0] data, input bit address_first,
                                         output axi_result_t result);
    #1;
    result = '{default: 0};
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_awvalid <= address_first;
    s_axi_wvalid <= !address_first;
    forever begin
      axi_edge();
      if (address_first ? s_axi_awready === 1'b1 : s_axi_wready === 1'b1)
        break;
    end
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    result.accepted = cycle;
    core_reset_pulse(6);
    wait_cycles(8);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid <= !address_first;
    s_axi_wvalid <= address_first;
    forever begin
      axi_edge();
      if (address_first ? s_axi_wready === 1'b1 : s_axi_awready === 1'b1)
        break;
    end
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_bready <= 1;
    forever begin
      axi_edge();
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        break;
    end
    result.resp = s_axi_bresp;
    result.answered = cycle;
    s_axi_bready <= 0;
  endtask

  task automatic test_core_reset();
    axi_result_t result;
    bit [14:0] old_entry;
    bit [14:0] new_entry;
    longint effect;
    bit [31:0] data;
    power_up_reset();
    program_small_routes();
    enqueue_settle = 300;

    // Reset in the middle of traffic
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] core_reset: traffic, round %0d", cycle, round);
      out_ready_rate = 80;
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 1;
        scheduler_auto[q] = 1;
      end
      wait_cycles(1200);
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 0;
        scheduler_auto[q] = 0;
      end
      core_reset_pulse(8 + round * 5);
      fork
        first_cycle_read(ADDR_TB_DIV, 127, "TB_DIV");
      join
      wait_credits();
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 0;
        scheduler_auto[q] = 0;
      end
      out_ready_rate = 100;
      check_reset_values();
      for (int i = 0; i < 16; i++)
        check_l0(i);
    end

    // Reset while a write or a read waits for its answer
    for (int delay = 0; delay < 7; delay++) begin
      $display("[%0d] core_reset: write then reset after %0d cycles", cycle, reset_delay(delay));
      old_entry = routes.l1_entry[256 + delay];
      new_entry = {1'b1, 10'($urandom), 4'($urandom)};
      axi_acquire();
      @(posedge axi_clk);
      routes.begin_l1_write(256 + delay, new_entry, cycle);
      fork
        axi_write_raw(l1_address(256 + delay), {17'd0, new_entry}, 4'hf, 0, result);
        begin
          wait (axi_write_pending > 0);
          wait_cycles(reset_delay(delay));
          core_reset_pulse(6);
          effect = core_reset_first;
        end
      join
      axi_release();
      check_reset_answer(result, effect, "write across core reset");
      wait_credits();
      axi_read(l1_address(256 + delay), result);
      if (result.data[14:0] != old_entry && result.data[14:0] != new_entry)
        model_error($sformatf("L1[%0d] reads %04h after a write cut by reset, expected %04h or %04h", 256 + delay,
                              result.data[14:0], old_entry, new_entry));
      if (result.resp === RESP_OKAY && result.data[14:0] == new_entry)
        routes.end_l1_write(256 + delay, cycle);
      write_l1(256 + delay, new_entry);
      check_l1(256 + delay);

      $display("[%0d] core_reset: read then reset after %0d cycles", cycle, reset_delay(delay));
      axi_acquire();
      @(posedge axi_clk);
      fork
        axi_read_raw(quad_address(delay % 4, REG_TTL + 1), result);
        begin
          wait (axi_read_pending > 0);
          wait_cycles(reset_delay(delay));
          core_reset_pulse(6);
          effect = core_reset_first;
        end
      join
      axi_release();
      check_reset_answer(result, effect, "read across core reset");
      if (result.resp === RESP_OKAY && result.data !== 14'h3fff)
        model_error($sformatf("read across core reset returned %08h", result.data));
      wait_credits();
      first_cycle_write(quad_address(delay % 4, REG_TTL + 2), 14'h1234 + delay);
      quads[delay % 4].ttl[2] = 14'h1234 + delay;
      reg_check(quad_address(delay % 4, REG_TTL + 2), 14'h1234 + delay, 32'hffff_ffff, "TTL2 after first-cycle write");
    end

    if (slverr_seen < 4)
      model_error($sformatf("only %0d of 14 transfers cut by a core reset were answered SLVERR", slverr_seen));

    // Half of a write accepted before the reset, the other half after it
    for (int order = 1; order <= 2; order++) begin
      $display("[%0d] core_reset: write %s accepted before the reset", cycle, order == 1 ? "address" : "data");
      axi_acquire();
      @(posedge axi_clk);
      write_across_core_reset(quad_address(order, REG_TTL), 32'h0000_0555, order == 1, result);
      axi_release();
      wait_credits();
      if (result.resp !== RESP_SLVERR)
        model_error($sformatf("write with its %s accepted before a core reset answered %b, expected SLVERR",
                              order == 1 ? "address" : "data", result.resp));
      reg_read(quad_address(order, REG_TTL), data);
      if (data != 14'h3fff && data != 14'h0555)
        model_error($sformatf("quad %0d TTL0 reads %08h after a write cut by reset", order, data));
      quads[order].ttl[0] = data;
    end

    // Reset in the middle of a table write stream with traffic
    $display("[%0d] core_reset: traffic after the resets", cycle);
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    wait_cycles(1500);
    drain_and_check();
  endtask

  // AXI4-Lite handshakes against a core reset
  // The quads' header readies are high while the quads are idle and fall right after the edge at which the core
  // reset takes effect, so a cycle in which one reads low follows an edge at which the core is in reset. The
  // pins are read between edges, where the bench's other outputs are sampled
  bit watch_reset = 0;
  bit [2:0] handshake_next = 0;
  longint reset_seen_first = -1;
  longint reset_seen_last = -1;

  always @(negedge clk) begin
    bit in_reset;
    if (watch_reset) begin
      in_reset = 0;
      for (int q = 0; q < 4; q++)
        if (hdr_in_ready_pin[q] !== 1'b1)
          in_reset = 1;
      if (in_reset) begin
        if (reset_seen_first < 0)
          reset_seen_first = cycle;
        reset_seen_last = cycle;
        if (handshake_next != 0)
          model_error($sformatf("AXI handshake at edge %0d while the core is in reset (aw %b w %b ar %b)", cycle,
                                handshake_next[2], handshake_next[1], handshake_next[0]));
      end

      // Note the handshakes of the next edge, when it is an axi_clk edge
      if (axi_clk)
        handshake_next = 0;
      else
        handshake_next = {s_axi_awvalid && s_axi_awready_pin === 1'b1, s_axi_wvalid && s_axi_wready_pin === 1'b1,
                          s_axi_arvalid && s_axi_arready_pin === 1'b1};
    end
  end

  // Judge one transfer by the edge at which it was accepted: at the last edge before the reset it must be
  // refused, while the core is in reset there must be none, and one that waited through the reset must be
  // accepted by the fourth edge after the request's release reaches axi_clk
  function automatic void check_reset_transfer(axi_result_t result, string name);
    longint last_before;
    last_before = core_reset_first - 1;
    if (result.dropped)
      model_error($sformatf("%s dropped across a core reset", name));
    else if (result.accepted == last_before && result.resp !== RESP_SLVERR)
      model_error($sformatf("%s accepted at edge %0d, as the core reset began, answered %b, expected SLVERR", name,
                            result.accepted, result.resp));
    else if (result.accepted >= core_reset_first && result.accepted <= core_reset_last)
      model_error($sformatf("%s accepted at edge %0d, with the core in reset from edge %0d to %0d", name,
                            result.accepted, core_reset_first, core_reset_last));
    else if (result.accepted > core_reset_last && result.resp !== RESP_OKAY)
      model_error($sformatf("%s accepted at edge %0d, after the core reset, answered %b", name, result.accepted,
                            result.resp));
    else if (result.accepted > core_reset_last + 3)
      model_error($sformatf("%s accepted at edge %0d, after the first handshake edge %0d", name, result.accepted,
                            core_reset_last + 3));
  endfunction

  // Offer a read and a write from each edge after rst_n falls, at both phases of axi_clk, and hold them
  // until accepted
  task automatic test_reset_handshakes();
    axi_result_t read_result;
    axi_result_t write_result;
    int refused;
    int waited;
    int read_quad;
    int write_quad;
    bit [13:0] earlier;
    bit [13:0] written;
    power_up_reset();
    watch_reset = 1;
    refused = 0;
    waited = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 10; delay++) begin
        read_quad = delay % 4;
        write_quad = (delay + 1) % 4;
        earlier = 14'h0100 + 14'(delay);
        written = 14'h0200 + 14'(16 * phase + delay);
        set_ttl(read_quad, 1, int'(earlier));

        // Step to an edge n that is an axi_clk edge in phase 1 only, with every quad idle
        axi_acquire();
        @(posedge clk);
        if (axi_clk !== (phase == 1))
          @(posedge clk);
        for (int q = 0; q < 4; q++)
          if (hdr_in_ready[q] !== 1'b1)
            model_error($sformatf("quad %0d: header ready %b before the core reset, expected idle", q,
                                  hdr_in_ready[q]));
        reset_seen_first = -1;
        reset_seen_last = -1;

        // Fall in cycle n, offer both transfers from edge n + 1 + delay
        fork
          core_reset_pulse(4);
          begin
            wait_cycles(1 + delay);
            fork
              axi_read_raw(quad_address(read_quad, REG_TTL + 1), read_result);
              axi_write_raw(quad_address(write_quad, REG_TTL + 2), 32'(written), 4'hf, 0, write_result);
            join
          end
        join
        axi_release();
        wait_credits();
        $display("[%0d] reset_handshakes: phase %0d, offered after edge %0d; core in reset at edges %0d to %0d, seen %0d to %0d; read accepted %0d answered %b, write accepted %0d answered %b",
                 cycle, phase, core_reset_fall + 1 + delay, core_reset_first, core_reset_last, reset_seen_first,
                 reset_seen_last, read_result.accepted, read_result.resp, write_result.accepted, write_result.resp);

        // The ports must show the reset at the edges the synchronizer gives
        if (reset_seen_first != core_reset_first || reset_seen_last != core_reset_last)
          model_error($sformatf("header readies show the core in reset at edges %0d to %0d, expected %0d to %0d",
                                reset_seen_first, reset_seen_last, core_reset_first, core_reset_last));
        check_reset_transfer(read_result, "read");
        check_reset_transfer(write_result, "write");
        if (read_result.accepted == core_reset_first - 1)
          refused++;
        if (write_result.accepted == core_reset_first - 1)
          refused++;
        if (read_result.accepted > core_reset_last)
          waited++;
        if (write_result.accepted > core_reset_last)
          waited++;

        // A read carried out after the reset returns the reset value, one refused returns zero
        if (read_result.resp === RESP_SLVERR && read_result.data !== 0)
          model_error($sformatf("refused read returned %08h", read_result.data));
        if (read_result.resp === RESP_OKAY && read_result.accepted > core_reset_last &&
            read_result.data !== 32'h3fff)
          model_error($sformatf("read after the core reset returned %08h, expected 00003fff", read_result.data));
        if (read_result.resp === RESP_OKAY && read_result.accepted < core_reset_first &&
            read_result.data !== 32'(earlier))
          model_error($sformatf("read before the core reset returned %08h, expected %08h", read_result.data,
                                earlier));

        // A write lands only when accepted after the reset
        if (write_result.resp === RESP_OKAY && write_result.accepted > core_reset_last) begin
          quads[write_quad].ttl[2] = written;
          reg_check(quad_address(write_quad, REG_TTL + 2), 32'(written), 32'hffff_ffff,
                    "TTL2 written across a core reset");
        end else begin
          reg_check(quad_address(write_quad, REG_TTL + 2), 32'h3fff, 32'hffff_ffff,
                    "TTL2 after a write before the core reset");
        end
      end
    end
    watch_reset = 0;
    $display("[%0d] reset_handshakes: %0d transfers accepted as the reset began, %0d accepted after it", cycle,
             refused, waited);
    if (refused == 0 || waited == 0)
      model_error("reset_handshakes: the offers missed the edge at which the readies fall or the reset itself");
  endtask

  // AXI reset alone while the core goes on
  task automatic test_axi_reset();
    axi_result_t result;
    axi_result_t late;
    bit [31:0] old_value;
    bit [31:0] new_value;
    power_up_reset();
    program_small_routes();
    enqueue_settle = 300;
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    header_rate = 40;
    for (int delay = 0; delay < 4; delay++) begin
      // Read cut by an AXI reset
      $display("[%0d] axi_reset: read then AXI reset after %0d axi cycles", cycle, delay);
      axi_acquire();
      @(posedge axi_clk);
      fork
        axi_read_raw(l0_address(delay), result);
        begin
          wait (axi_read_pending > 0);
          repeat (delay) @(posedge axi_clk);
          #1;
          axi_rst_n = 0;
          repeat (5) @(posedge axi_clk);
          #1;
          axi_rst_n = 1;
        end
      join
      axi_release();
      if (!result.dropped)
        model_error($sformatf("read answered %b %08h across an AXI reset", result.resp, result.data));

      // First read after the reset returns its own data
      axi_acquire();
      wait (axi_rst_n);
      repeat (2) @(posedge axi_clk);
      axi_read_raw(quad_address(delay, REG_TTL), late);
      axi_release();
      if (late.dropped || late.resp !== RESP_OKAY || late.data !== quads[delay].ttl[0])
        model_error($sformatf("first read after AXI reset returned %b %08h, expected TTL0 %08h", late.resp, late.data,
                              quads[delay].ttl[0]));

      // Write cut by an AXI reset lands whole or not at all
      $display("[%0d] axi_reset: write then AXI reset after %0d axi cycles", cycle, delay);
      old_value = quads[delay].ttl[1];
      new_value = 14'h0a00 + delay * 14'h111;
      axi_acquire();
      @(posedge axi_clk);
      fork
        axi_write_raw(quad_address(delay, REG_TTL + 1), new_value, 4'hf, delay % 3, result);
        begin
          wait (axi_write_pending > 0 || s_axi_awvalid && s_axi_wvalid && delay == 3);
          repeat (delay % 2) @(posedge axi_clk);
          #1;
          axi_rst_n = 0;
          repeat (4) @(posedge axi_clk);
          #1;
          axi_rst_n = 1;
        end
      join
      if (!result.dropped && result.resp !== RESP_OKAY)
        model_error($sformatf("write across AXI reset answered %b", result.resp));
      wait (axi_rst_n);
      repeat (2) @(posedge axi_clk);
      axi_write_raw(quad_address(delay, REG_TTL + 3), 14'h2000 + delay, 4'hf, 0, late);
      axi_release();
      if (late.dropped || late.resp !== RESP_OKAY)
        model_error($sformatf("first-cycle write after AXI reset answered %b", late.resp));
      quads[delay].ttl[3] = 14'h2000 + delay;
      axi_read(quad_address(delay, REG_TTL + 1), late);
      if (late.data != old_value && late.data != new_value)
        model_error($sformatf("TTL1 reads %08h after a write cut by AXI reset, expected %08h or %08h", late.data,
                              old_value, new_value));
      quads[delay].ttl[1] = late.data;
      reg_check(quad_address(delay, REG_TTL + 3), 14'h2000 + delay, 32'hffff_ffff, "TTL3 after first-cycle write");
    end
    for (int i = 0; i < 4; i++)
      check_l0(i);
    check_tb_time();
    wait_cycles(500);
    drain_and_check();
  endtask

  // Aging by priority, inspection without removal
  task automatic test_aging();
    int q;
    int count;
    int purges;
    packet_record first;
    packet_record second;
    power_up_reset();
    program_small_routes();
    check_tb_time();
    enqueue_settle = 300;

    // Purge at the time-to-live boundary, with ticks of 128 cycles so that a purge is reported in the tick
    // in which it fell due
    $display("[%0d] aging: time-to-live boundary", cycle);
    for (q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        set_ttl(q, p, 4 + p);
    for (q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        send_header(q, header_for(q, p, p, hit_id(p)));
    wait_quiet(400, "boundary fill");
    wait_cycles(128 * 10);
    for (q = 0; q < 4; q++) begin
      if (quads[q].purged_count != 4)
        model_error($sformatf("quad %0d: %0d of 4 packets purged after their time-to-live", q,
                              quads[q].purged_count));
      set_ttl(q, 3, 14'h3fff);
    end
    set_tb_div(7);

    // Purge by priority
    $display("[%0d] aging: purge by time-to-live", cycle);
    for (q = 0; q < 4; q++) begin
      set_ttl(q, 0, 20 + q);
      set_ttl(q, 1, 45);
      set_ttl(q, 2, 90);
    end
    for (q = 0; q < 4; q++)
      for (int i = 0; i < 24; i++)
        send_header(q, header_for(q, $urandom_range(3), i % 3, hit_id(i % 6)));
    wait_quiet(1000, "aging fill");
    wait_cycles(8 * 130);
    for (q = 0; q < 4; q++) begin
      for (int n = 0; n < 16; n++)
        if (n % 4 != 3 && quads[q].queue[n].size() > 0)
          model_error($sformatf("quad %0d queue %0d: %0d packets not purged long after their time-to-live", q, n,
                                quads[q].queue[n].size()));
      if (quads[q].purged_count != 4 + 24)
        model_error($sformatf("quad %0d: %0d purged by priority, expected 24", q, quads[q].purged_count - 4));
    end

    // An expired head waiting for a credit stays dequeuable
    $display("[%0d] aging: expired head waiting for a credit", cycle);
    for (q = 0; q < 4; q++) begin
      use_up_discard_credits(q);
      set_ttl(q, 1, 4);
    end
    for (q = 0; q < 4; q++) begin
      count = discard_seen[q][0];
      send_header(q, header_for(q, 2, 1, hit_id(2)));
      wait_quiet(400, "expired head");
      first = last_record[q];
      wait_cycles(8 * 40);
      send_header(q, header_for(q, 2, 1, hit_id(4)));
      wait_quiet(400, "follower");
      second = last_record[q];
      send_command(q, 9);
      wait_quiet(400, "dequeue expired head");
      if (last_response[q][8:0] != first.desc || last_response[q][27:26] != 0)
        model_error($sformatf("quad %0d: expired head %0d not dequeued (response %07h)", q, first.desc,
                              last_response[q]));
      if (q % 2 == 0) begin
        send_command(q, 9);
        wait_quiet(400, "dequeue follower");
        if (last_response[q][8:0] != second.desc || last_response[q][27:26] != 0)
          model_error($sformatf("quad %0d: follower %0d not dequeued (response %07h)", q, second.desc,
                                last_response[q]));
        discard_grants[q] = 2;
        wait_cycles(8 * 40);
        if (discard_seen[q][0] != count)
          model_error($sformatf("quad %0d: purge of a packet already dequeued", q));
      end else begin
        wait_cycles(8 * 40);
        discard_grants[q] = 1;
        wait_cycles(8 * 40);
        if (discard_seen[q][0] != count + 1 || last_discard[q][8:0] != second.desc)
          model_error($sformatf("quad %0d: expired follower %0d not purged with one credit", q, second.desc));
      end
    end
    for (q = 0; q < 4; q++) begin
      set_ttl(q, 1, 45);
      set_discard_auto(q, 1);
    end

    // Expired heads beside a header in every other cycle, which leaves the timestamp SRAM to the
    // scanner only in alternate cycles; two quads at a time, within the lanes' rate
    for (int pair = 0; pair < 2; pair++) begin
      $display("[%0d] aging: expired heads of quads %0d and %0d beside a header stream", cycle, 2 * pair,
               2 * pair + 1);
      for (q = 2 * pair; q < 2 * pair + 2; q++) begin
        set_ttl(q, 0, 4);
        set_ttl(q, 1, 4);
        for (int port = 0; port < 4; port++) begin
          send_header(q, header_for(q, port, 0, hit_id(port)));
          send_header(q, header_for(q, port, 1, hit_id(port + 4)));
        end
      end
      wait_quiet(400, "expiring heads");
      fixed_priority = 3;
      id_high_limit = 1;
      header_rate = 100;
      header_period = 2;
      for (q = 2 * pair; q < 2 * pair + 2; q++)
        header_auto[q] = 1;
      for (int i = 0; i < 100; i++) begin
        wait_cycles(8);
        for (q = 2 * pair; q < 2 * pair + 2; q++)
          if (command_queue[q].size() < 8)
            for (int n = 3; n < 16; n += 4)
              send_command(q, n);
      end
      for (q = 2 * pair; q < 2 * pair + 2; q++) begin
        header_auto[q] = 0;
        for (int n = 0; n < 16; n++)
          if (n % 4 < 2 && quads[q].queue[n].size() != 0)
            model_error($sformatf("quad %0d queue %0d: expired head not purged in 100 ticks beside a header stream",
                                  q, n));
        set_ttl(q, 0, 20 + q);
        set_ttl(q, 1, 45);
      end
      header_period = 0;
      fixed_priority = -1;
      id_high_limit = 16;
      wait_quiet(1000, "header stream");
    end

    // Random traffic with aging
    $display("[%0d] aging: traffic with short times-to-live", cycle);
    for (q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    header_rate = 30;
    done_delay_max = 200;
    wait_cycles(3000);
    for (q = 0; q < 4; q++)
      scheduler_auto[q] = 0;
    wait_cycles(1500);
    for (q = 0; q < 4; q++)
      header_auto[q] = 0;
    wait_cycles(8 * 100);
    drain_and_check();
  endtask

  // Timestamp sweep with one-cycle ticks
  task automatic test_sweep();
    packet_record head[4];
    packet_record follower[4];
    packet_record largest;
    int held_queue[3] = '{1, 8, 13};
    longint window_end;
    bit busy;
    power_up_reset(4'b1000);
    program_small_routes();
    enqueue_settle = 0;
    set_tb_div(0);
    $display("[%0d] sweep: heads held past the wrap", cycle);
    set_ttl(0, 1, 1000);
    set_ttl(1, 0, 1000);
    set_ttl(2, 1, 1000);
    set_ttl(3, 0, 3000);
    set_ttl(3, 1, 3000);
    set_ttl(3, 2, 14'h3fff);
    set_ttl(3, 3, 3000);
    for (int q = 0; q < 3; q++)
      set_discard_auto(q, 0);

    // Quads 0 to 2: head and follower, no credit
    send_header(0, header_for(0, 0, 1, hit_id(1)));
    send_header(1, header_for(1, 2, 0, hit_id(2)));
    send_header(2, header_for(2, 3, 1, hit_id(6)));
    wait_quiet(400, "heads");
    for (int q = 0; q < 3; q++)
      head[q] = last_record[q];
    send_header(0, header_for(0, 0, 1, hit_id(3)));
    send_header(1, header_for(1, 2, 0, hit_id(4)));
    send_header(2, header_for(2, 3, 1, hit_id(7)));
    wait_quiet(400, "followers");
    for (int q = 0; q < 3; q++)
      follower[q] = last_record[q];

    // Quad 3: largest time-to-live
    send_header(3, header_for(3, 1, 2, hit_id(5)));
    wait_quiet(400, "largest time-to-live");
    largest = last_record[3];

    // Every quad: heavy traffic on priority 3 through the first sweeps, so that headers land on the
    // descriptor that a sweep is checking
    $display("[%0d] sweep: traffic through the first sweeps", cycle);
    fixed_priority = 3;
    id_high_limit = 1;
    header_rate = 60;
    done_delay_max = 100;
    wait_cycles(3500 - (tick - head[0].arrival));
    for (int q = 0; q < 4; q++)
      header_auto[q] = 1;
    window_end = head[0].arrival + 13500;
    while (tick < window_end) begin
      wait_cycles(8);
      for (int q = 0; q < 4; q++)
        if (command_queue[q].size() < 8)
          for (int n = 3; n < 16; n += 4)
            send_command(q, n);
    end
    for (int q = 0; q < 3; q++)
      header_auto[q] = 0;
    header_rate = 2;
    id_high_limit = 16;
    $display("[%0d] sweep: emptying the traffic queues, tick %0d", cycle, tick);
    busy = 1;
    for (int waited = 0; busy && waited < 4000; waited += 8) begin
      wait_cycles(8);
      busy = 0;
      for (int q = 0; q < 3; q++)
        for (int n = 3; n < 16; n += 4)
          if (quads[q].queue[n].size() > 0) begin
            busy = 1;
            if (command_queue[q].size() < 4)
              send_command(q, n);
          end
    end
    if (busy)
      model_error("sweep: traffic queues not emptied");

    // Quad 3: light traffic through the later sweeps
    for (int step = 0; tick - head[0].arrival < 32768 + 300; step++) begin
      wait_cycles(tick - head[0].arrival < 32768 - 700 ? 1000 : 32768 + 300 - (tick - head[0].arrival));
      if (step % 3 == 2)
        for (int n = 0; n < 16; n++)
          if (n != 6)
            send_command(3, n);
      if (tick - largest.arrival < 16000 && quads[3].queue[6].size() != 1)
        model_error($sformatf("quad 3: packet purged before the largest time-to-live (age %0d)", tick - largest.arrival));
      if (step % 5 == 0)
        $display("[%0d] sweep: tick %0d", cycle, tick);
    end
    header_auto[3] = 0;
    fixed_priority = -1;
    if (quads[3].queue[6].size() != 0)
      model_error($sformatf("quad 3: packet not purged after the largest time-to-live (age %0d)", tick - largest.arrival));
    for (int q = 0; q < 3; q++)
      if (tick - head[q].arrival < 32768 + 200 || tick - follower[q].arrival >= 32768 + 900)
        model_error($sformatf("sweep: quad %0d follower waited %0d ticks, outside the window", q,
                              tick - follower[q].arrival));

    // Quads 0 and 2: dequeue the held head, then the follower must expire
    $display("[%0d] sweep: releasing the held heads", cycle);
    for (int q = 0; q < 3; q += 2)
      send_command(q, held_queue[q]);
    wait_quiet(400, "held head");
    for (int q = 0; q < 3; q += 2) begin
      if (last_response[q][8:0] != head[q].desc)
        model_error($sformatf("quad %0d: held head not dequeued (response %07h)", q, last_response[q]));
      discard_grants[q] = 1;
    end
    wait_cycles(300);
    for (int q = 0; q < 3; q += 2)
      if (discard_seen[q][0] != 1 || last_discard[q][8:0] != follower[q].desc)
        model_error($sformatf("quad %0d: follower waiting %0d ticks not purged", q, tick - follower[q].arrival));

    // Quad 1: credits after the wrap purge the head and the follower
    discard_grants[1] = 2;
    wait_cycles(300);
    if (discard_seen[1][0] != 2)
      model_error($sformatf("quad 1: %0d of 2 held packets purged after the wrap", discard_seen[1][0]));
    for (int q = 0; q < 3; q++)
      set_discard_auto(q, 1);
    drain_and_check();
  endtask

  // Link and timestamp errors, header parity
  task automatic test_errors();
    bit [31:0] data;
    int count;
    int refused;
    int purged[2];
    power_up_reset();
    program_small_routes();
    enqueue_settle = 300;
    wait_cycles(500);

    // Header parity refusals on quad 3
    $display("[%0d] errors: header parity", cycle);
    for (int i = 0; i < 6; i++)
      send_header(3, header_for(3, i % 4, 1, hit_id(i)) ^ (40'd1 << (i * 7)));
    wait_quiet(400, "parity refusals");
    if (quads[3].refused_count != 6)
      model_error($sformatf("quad 3: %0d of 6 parity headers refused", quads[3].refused_count));

    // Single flipped check bit on every quad, armed until the next link write
    $display("[%0d] errors: corrected link entry", cycle);
    for (int q = 0; q < 4; q++) begin
      reg_write(quad_address(q, REG_ERR_INJ), 32'h0000_0040 | (32'd1 << q));
      reg_check(quad_address(q, REG_ERR_INJ), 32'h0000_0040 | (32'd1 << q), 32'hffff_ffff,
                $sformatf("quad %0d ERR_INJ armed", q));
      link_inject_next[q] = 1;
      send_header(q, header_for(q, 1, 1, hit_id(1)));
    end
    wait_quiet(400, "corrected setup");
    wait_cycles(30);
    for (int q = 0; q < 4; q++) begin
      reg_check(quad_address(q, REG_ERR_INJ), 32'd1 << q, 32'hffff_ffff, $sformatf("quad %0d ERR_INJ after use", q));
      send_command(q, 5);
    end
    wait_quiet(400, "corrected dequeue");
    for (int q = 0; q < 4; q++) begin
      if (last_response[q][27:26] != 2)
        model_error($sformatf("quad %0d: corrected entry answered %07h", q, last_response[q]));
      reg_check(quad_address(q, REG_ERR_STAT), 32'h0000_0001, 32'hffff_ffff, $sformatf("quad %0d ERR_STAT", q));
      reg_write(quad_address(q, REG_ERR_INJ), 0);
    end

    // Two flipped check bits on quads 0 and 1 stop queue 9, with an expired head that may not be purged
    $display("[%0d] errors: uncorrectable link entry", cycle);
    set_tb_div(7);
    for (int q = 0; q < 2; q++) begin
      reg_write(quad_address(q, REG_ERR_INJ), 32'h0000_0043);
      link_inject_next[q] = 2;
      set_ttl(q, 1, 5);
      send_header(q, header_for(q, 2, 1, hit_id(2)));
    end
    wait_quiet(400, "uncorrectable setup");
    wait_cycles(8 * 60);
    for (int q = 0; q < 2; q++) begin
      if (discard_seen[q][0] != 0)
        model_error($sformatf("quad %0d: uncorrectable head purged", q));
      for (int i = 0; i < 8; i++)
        send_header(q, header_for(q, i % 2, 2 + i % 2, hit_id(i)));
    end
    wait_quiet(400, "other queues");
    for (int q = 0; q < 2; q++)
      send_command(q, 9);
    wait_quiet(400, "stop");
    for (int q = 0; q < 2; q++) begin
      if (last_response[q] != 28'h c00_0000)
        model_error($sformatf("quad %0d: uncorrectable head answered %07h, expected status 3", q, last_response[q]));
      send_command(q, 9);
      send_command(q, 9);
      for (int n = 0; n < 16; n++)
        if (n != 9)
          send_command(q, n);
    end
    wait_quiet(400, "after stop");
    wait_cycles(30);
    for (int q = 0; q < 2; q++) begin
      if (!status_flag[q][9])
        model_error($sformatf("quad %0d: stopped queue 9 not reported non-empty", q));
      if (response_status_count[q][3] != 3)
        model_error($sformatf("quad %0d: %0d status-3 responses, expected 3", q, response_status_count[q][3]));
      reg_check(quad_address(q, REG_QSTOP), 32'h0000_0200, 32'hffff_ffff, $sformatf("quad %0d QSTOP", q));
    end

    // The queues beside the stopped one still age
    $display("[%0d] errors: aging beside the stopped queue", cycle);
    for (int q = 0; q < 2; q++) begin
      purged[q] = discard_seen[q][0];
      for (int i = 0; i < 3; i++)
        send_header(q, header_for(q, 3, 1, hit_id(i)));
    end
    wait_quiet(400, "queue 13 setup");
    wait_cycles(8 * 40);
    for (int q = 0; q < 2; q++) begin
      if (discard_seen[q][0] != purged[q] + 3 || quads[q].queue[13].size() != 0)
        model_error($sformatf("quad %0d: %0d of 3 expired packets purged from queue 13 beside stopped queue 9", q,
                              discard_seen[q][0] - purged[q]));
      set_ttl(q, 1, 14'h3fff);
    end

    // Timestamp parity flip on quads 0 and 2
    $display("[%0d] errors: timestamp parity", cycle);
    for (int q = 0; q < 4; q += 2) begin
      reg_write(quad_address(q, REG_ERR_INJ), 32'h0000_0100);
      stamp_inject_next[q] = 1;
      send_header(q, header_for(q, 3, 0, hit_id(3)));
    end
    wait_quiet(400, "timestamp setup");
    wait_cycles(8 * 40);
    for (int q = 0; q < 4; q += 2) begin
      if (discard_seen[q][3] != 1)
        model_error($sformatf("quad %0d: %0d timestamp parity discards, expected 1", q, discard_seen[q][3]));
      reg_check(quad_address(q, REG_ERR_INJ), 0, 32'hffff_ffff, $sformatf("quad %0d ERR_INJ after use", q));
      reg_read(quad_address(q, REG_ERR_STAT), data);
      if (data[31:16] == 0 || data[15:0] != quads[q].corrected_count)
        model_error($sformatf("quad %0d: ERR_STAT %08h, expected timestamp errors and %0d corrected", q, data,
                              quads[q].corrected_count));
    end

    // Traffic around the stopped queues
    $display("[%0d] errors: traffic beside the stopped queue", cycle);
    fixed_priority = 0;
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    header_rate = 30;
    wait_cycles(2000);
    fixed_priority = -1;
    drain_and_check();

    // A core reset recovers the stopped descriptors
    $display("[%0d] errors: core reset recovers the stopped queues", cycle);
    core_reset_pulse(8);
    wait_credits();
    for (int q = 0; q < 2; q++) begin
      reg_check(quad_address(q, REG_FREE), NUM_DESC, 32'hffff_ffff, $sformatf("quad %0d FREE after reset", q));
      reg_check(quad_address(q, REG_QSTOP), 0, 32'hffff_ffff, $sformatf("quad %0d QSTOP after reset", q));
    end

    // Queue every descriptor of quad 0, so that freed ones pass through the free list in the link SRAM
    $display("[%0d] errors: uncorrectable free-list entry", cycle);
    for (int i = 0; i < NUM_DESC; i++)
      send_header(0, header_for(0, i % 4, (i / 4) % 4, hit_id(i % 16)));
    wait_quiet(3000, "free-list fill");
    wait_cycles(40);
    check_quad_snapshot(0, "every descriptor queued");

    // Free eight with two check bits armed, and no enqueue to take them
    reg_write(quad_address(0, REG_ERR_INJ), 32'h0000_0043);
    for (int n = 0; n < 8; n++)
      send_command(0, n);
    wait_quiet(400, "free-list spill");
    wait_cycles(40);
    reg_check(quad_address(0, REG_ERR_INJ), 32'h0000_0003, 32'hffff_ffff, "quad 0 ERR_INJ after the free-list write");

    // Headers drain the caches and then meet the bad entry
    quads[0].free_stopped = 1;
    refused = quads[0].refused_count;
    for (int i = 0; i < 8; i++)
      send_header(0, header_for(0, 0, 0, hit_id(i)));
    wait_quiet(400, "headers on the stopped free list");
    wait_cycles(40);
    reg_check(quad_address(0, REG_QSTOP), 32'h0001_0000, 32'hffff_ffff, "quad 0 QSTOP with the free list stopped");
    if (quads[0].refused_count == refused)
      model_error("quad 0: no header refused for want of a descriptor with the free list stopped");

    // Descriptors freed after the stop still serve headers through the caches
    send_command(0, 8);
    send_command(0, 9);
    wait_quiet(400, "frees after the stop");
    wait_cycles(40);
    count = quads[0].accepted_count;
    send_header(0, header_for(0, 1, 0, hit_id(1)));
    send_header(0, header_for(0, 1, 0, hit_id(2)));
    wait_quiet(400, "headers after the frees");
    if (quads[0].accepted_count != count + 2)
      model_error($sformatf("quad 0: %0d of 2 headers accepted after two frees on the stopped free list",
                            quads[0].accepted_count - count));
    drain_and_check();

    // A core reset recovers the free list
    core_reset_pulse(8);
    wait_credits();
    reg_check(quad_address(0, REG_FREE), NUM_DESC, 32'hffff_ffff, "quad 0 FREE after reset");
    reg_check(quad_address(0, REG_QSTOP), 0, 32'hffff_ffff, "quad 0 QSTOP after reset");
  endtask

  // Level-0 copy corruption looked up on both lanes
  task automatic corrupt_copy(input int copy, input int index);
    int errors_before;
    int errors_after;
    bit [31:0] data;
    $display("[%0d] tables: corrupt level-0 copy %0d entry %0d", cycle, copy, index);
    reg_write(ADDR_ERR_INJ, 1 << copy);
    routes.inject[copy] = 1;
    reg_check(ADDR_ERR_INJ, 1 << copy, 32'hffff_ffff, "ERR_INJ armed");
    write_l0(index, routes.l0_entry[index]);
    reg_check(ADDR_ERR_INJ, 0, 32'hffff_ffff, "ERR_INJ after use");
    check_l0(index);
    errors_before = 0;
    for (int q = 0; q < 4; q++)
      errors_before += quads[q].table_error_count;
    for (int pair = 0; pair < 8; pair++) begin
      send_header(pair % 2, header_for(pair % 2, 0, 0, {8'(index), 8'((4 * pair + 1) % 16)}));
      send_header(2 + pair % 2, header_for(2 + pair % 2, 1, 1, {8'(index), 8'((4 * pair + 2) % 16)}));
      wait_quiet(400, "pair lookup");
      wait_cycles(20);
    end
    errors_after = 0;
    for (int q = 0; q < 4; q++)
      errors_after += quads[q].table_error_count;
    if (errors_after == errors_before)
      model_error($sformatf("no lookup of level-0 entry %0d met the bad copy %0d", index, copy));
    reg_read(ADDR_TBL_ERR, data);
    if (data !== {1'b1, 13'd0, 2'(copy), 6'd0, 10'(index)})
      model_error($sformatf("TBL_ERR reads %08h, expected copy %0d index %0d", data, copy, index));

    // Only a write of bit 31 to TBL_ERR itself clears the record
    reg_write(ADDR_TB_DIV, 32'h8000_0000 | tb_div);
    reg_write(quad_address(copy, REG_TTL), 32'hffff_c000 | quads[copy].ttl[0]);
    reg_check(ADDR_TBL_ERR, data, 32'hffff_ffff, "TBL_ERR after writes of bit 31 elsewhere");
    reg_check(ADDR_TBL_ERR, data, 32'hffff_ffff, "TBL_ERR read twice");
    reg_write(ADDR_TBL_ERR, 32'h7fff_ffff);
    reg_check(ADDR_TBL_ERR, data, 32'hffff_ffff, "TBL_ERR after a write without bit 31");
    reg_write(ADDR_TBL_ERR, 32'h8000_0000);
    reg_check(ADDR_TBL_ERR, 0, 32'hffff_ffff, "TBL_ERR after clear");
    write_l0(index, routes.l0_entry[index]);
    check_l0(index);
  endtask

  task automatic test_tables();
    axi_result_t result;
    axi_result_t other;
    bit [31:0] data;
    bit [14:0] entry;
    bit [31:0] earlier;
    power_up_reset();
    enqueue_settle = 300;

    // Reset values and unused registers
    $display("[%0d] tables: reset values", cycle);
    check_reset_values();
    reg_check(ADDR_LOOKUPS, 0, 32'hffff_ffff, "LOOKUPS after reset");
    for (int r = 10; r < 16; r++)
      reg_check(quad_address(r % 4, r), 0, 32'hffff_ffff, $sformatf("quad register %0d", r));
    reg_check(quad_address(2, 32), 0, 32'hffff_ffff, "quad register 32");
    reg_check(quad_address(3, 255), 0, 32'hffff_ffff, "quad register 255");

    // Register fields and unused bits
    $display("[%0d] tables: register fields", cycle);
    reg_write(ADDR_TB_DIV, 32'hffff_ff85);
    tb_div = 5;
    tb_div_changed = 1;
    reg_check(ADDR_TB_DIV, 5, 32'hffff_ffff, "TB_DIV field");
    set_tb_div(127);
    for (int q = 0; q < 4; q++) begin
      reg_write(quad_address(q, REG_TTL + q), 32'hffff_c123 + q);
      quads[q].ttl[q] = 14'h0123 + q;
      reg_check(quad_address(q, REG_TTL + q), 14'h0123 + q, 32'hffff_ffff, "TTL field");
      reg_write(quad_address(q, REG_ERR_INJ), 32'h0000_003f >> q);
      reg_check(quad_address(q, REG_ERR_INJ), 32'h0000_003f >> q, 32'hffff_ffff, "ERR_INJ check bits");
      reg_write(quad_address(q, REG_ERR_INJ), 0);
      reg_write(quad_address(q, r_unused(q)), 32'hffff_ffff);
      reg_check(quad_address(q, r_unused(q)), 0, 32'hffff_ffff, "unused quad register");
      set_ttl(q, q, 14'h3fff);
    end

    // Byte strobes and unmapped addresses
    $display("[%0d] tables: SLVERR cases", cycle);
    for (int i = 0; i < 4; i++) begin
      axi_acquire();
      @(posedge axi_clk);
      axi_write_raw(quad_address(i, REG_TTL), 32'h0000_0042, 4'hf >> (i + 1), i % 3, result);
      axi_release();
      if (result.resp !== RESP_SLVERR)
        model_error($sformatf("write with strobe %b answered %b", 4'hf >> (i + 1), result.resp));
      reg_check(quad_address(i, REG_TTL), 14'h3fff, 32'hffff_ffff, "TTL0 after strobe error");
    end
    axi_acquire();
    @(posedge axi_clk);
    axi_write_raw(ADDR_TB_DIV, 32'h0000_0011, 4'b1110, 0, result);
    axi_release();
    if (result.resp !== RESP_SLVERR)
      model_error($sformatf("TB_DIV write with strobe 1110 answered %b", result.resp));
    reg_check(ADDR_TB_DIV, 127, 32'hffff_ffff, "TB_DIV after strobe error");
    foreach (unmapped_addresses[i]) begin
      axi_read(unmapped_addresses[i], result);
      if (result.resp !== RESP_SLVERR || result.data !== 0)
        model_error($sformatf("read of unmapped %04h answered %b %08h", unmapped_addresses[i], result.resp, result.data));
      axi_write(unmapped_addresses[i], 32'hffff_ffff, result);
      if (result.resp !== RESP_SLVERR)
        model_error($sformatf("write to unmapped %04h answered %b", unmapped_addresses[i], result.resp));
    end
    reg_check(ADDR_TB_DIV, 127, 32'hffff_ffff, "TB_DIV after unmapped writes");
    reg_check(ADDR_ERR_INJ, 0, 32'hffff_ffff, "ERR_INJ after unmapped writes");

    // Table programming and read-back
    program_small_routes();
    $display("[%0d] tables: read-back", cycle);
    for (int i = 0; i < 16; i++)
      check_l0(i);
    for (int t = 0; t < 4; t++)
      for (int low = 0; low < 16; low++)
        check_l1(256 * t + low);
    for (int i = 0; i < 8; i++) begin
      entry = 15'($urandom);
      write_l0(16 + 29 * i, entry);
      check_l0(16 + 29 * i);
      write_l1(64 + 113 * i, entry ^ 15'h5555);
      check_l1(64 + 113 * i);
    end
    axi_acquire();
    @(posedge axi_clk);
    axi_write_raw(l0_address(3), 32'h0000_7fff, 4'b0011, 1, result);
    axi_release();
    if (result.resp !== RESP_SLVERR)
      model_error($sformatf("L0 write with strobe 0011 answered %b", result.resp));
    check_l0(3);

    // Write and read at the same edge: the write goes first
    $display("[%0d] tables: write and read together", cycle);
    for (int i = 0; i < 6; i++) begin
      earlier = quads[i % 4].ttl[2];
      data = 14'h0100 + i;
      axi_acquire();
      @(posedge axi_clk);
      fork
        axi_write_raw(quad_address(i % 4, REG_TTL + 2), data, 4'hf, i % 3, result);
        begin
          repeat (i / 3) @(posedge axi_clk);
          axi_read_raw(quad_address(i % 4, REG_TTL + 2), other);
        end
      join
      axi_release();
      quads[i % 4].ttl[2] = data;
      if (other.accepted >= result.accepted ? other.data !== data : other.data !== earlier)
        model_error($sformatf("read beside a write returned %08h (write accepted %0d, read %0d, old %08h new %08h)",
                              other.data, result.accepted, other.accepted, earlier, data));
    end

    // Level-0 copy corruption and level-1 parity
    corrupt_copy(0, 12);
    corrupt_copy(1, 13);
    corrupt_copy(0, 9);
    $display("[%0d] tables: level-1 parity", cycle);
    reg_write(ADDR_ERR_INJ, 4);
    routes.inject[2] = 1;
    write_l1(256 + 5, routes.l1_entry[256 + 5] | 15'h4000);
    check_l1(256 + 5);
    send_header(0, header_for(0, 0, 0, 16'h0905));
    send_header(3, header_for(3, 0, 0, 16'h0905));
    wait_quiet(400, "level-1 parity");
    wait_cycles(20);
    if (discard_seen[0][2] + discard_seen[3][2] < 2)
      model_error("level-1 parity error not discarded as a table error");
    reg_check(ADDR_TBL_ERR, {1'b1, 13'd0, 2'd2, 6'd0, 10'd261}, 32'hffff_ffff, "TBL_ERR level 1");
    reg_write(ADDR_TBL_ERR, 32'h8000_0000);
    write_l1(256 + 5, routes.l1_entry[256 + 5]);
    check_l1(256 + 5);

    // Lookups while entries change
    $display("[%0d] tables: lookups during table writes", cycle);
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    header_rate = 50;
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) begin
        entry = i % 8 == 0 ? {2'd0, 13'($urandom)} : {2'd1, 9'($urandom), 4'($urandom)};
        write_l0(i % 6, entry);
      end else begin
        write_l1(256 * (i % 4) + i % 16, {1'($urandom), 14'($urandom)});
      end
    end
    for (int q = 0; q < 4; q++)
      header_auto[q] = 0;
    drain_and_check();
    check_tb_time();
  endtask

  // Unused partition register number for each quad
  function automatic int r_unused(int q);
    return q < 3 ? 10 + q : 40;
  endfunction

  // Random mixed traffic
  task automatic test_random();
    int choice;
    int q;
    bit [31:0] data;
    power_up_reset();
    program_small_routes();
    enqueue_settle = 0;
    set_tb_div(15);
    for (q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        set_ttl(q, p, $urandom_range(400, 60));
    for (q = 0; q < 4; q++) begin
      header_auto[q] = 1;
      scheduler_auto[q] = $urandom_range(1);
    end
    parity_error_rate = 20;
    bready_rate = 70;
    rready_rate = 70;
    for (int step = 0; step < 60; step++) begin
      header_rate = $urandom_range(100, 20);
      out_ready_rate = $urandom_range(100, 50);
      done_delay_min = $urandom_range(20, 1);
      done_delay_max = done_delay_min + $urandom_range(300);
      discard_delay = $urandom_range(40, 1);
      q = $urandom_range(3);
      choice = $urandom_range(9);
      case (choice)
        0: scheduler_auto[q] = !scheduler_auto[q];
        1: set_discard_auto(q, $urandom_range(3) != 0);
        2: begin
          for (int i = 0; i < 4; i++)
            send_command(q, $urandom_range(15));
        end
        3: write_l0($urandom_range(5), {2'd1, 9'($urandom), 4'($urandom)});
        4: write_l1(256 * $urandom_range(3) + $urandom_range(15), {1'($urandom_range(7) != 0), 14'($urandom)});
        5: reg_check(quad_address(q, REG_TTL + step % 4), quads[q].ttl[step % 4], 32'hffff_ffff, "TTL");
        6: check_l0($urandom_range(15));
        7: done_hold[q] = $urandom_range(3) == 0;
        8: begin
          reg_read(quad_address(q, REG_QSTOP), data);
          if (data != 0)
            model_error($sformatf("quad %0d QSTOP %08h", q, data));
        end
        default: wait_cycles($urandom_range(200));
      endcase
      wait_cycles($urandom_range(300, 50));
      if (step % 10 == 0)
        $display("[%0d] random: step %0d, %0d accepted, %0d refused", cycle, step, accepted_total, refused_total);
    end
    for (q = 0; q < 4; q++) begin
      set_discard_auto(q, 1);
      done_hold[q] = 0;
    end
    bready_rate = 100;
    rready_rate = 100;
    drain_and_check();
  endtask

  // Level-0 entry of the present tables that gives an output port
  function automatic bit [7:0] direct_route();
    for (int i = 0; i < 256; i++)
      if (routes.l0_known[i] && routes.l0_entry[i][14:13] == 1 && !routes.l0_bad[0][i] && !routes.l0_bad[1][i])
        return 8'(i);
    model_error("no level-0 entry gives an output port");
    return 0;
  endfunction

  // Directed marker headers among the workload's random ones, one per quad every 200 cycles
  function automatic bit [39:0] marker_header(int q);
    bit [39:0] header;
    header = make_header(2'($urandom), 2'($urandom), MARKER_FIELDS[26:23], MARKER_FIELDS[22:7], MARKER_FIELDS[6:0],
                         8'(tag_counter[q]));
    tag_counter[q]++;
    return header;
  endfunction

  task automatic marker_feed();
    while (markers_on) begin
      wait_cycles(200);
      for (int q = 0; q < 4 && markers_on; q++) begin
        send_header(q, marker_header(q));
        markers_sent[q]++;
      end
    end
  endtask

  function automatic void check_markers();
    for (int q = 0; q < 4; q++) begin
      if (markers_accepted[q] != markers_sent[q] || markers_sent[q] == 0)
        model_error($sformatf("quad %0d: %0d of %0d directed marker headers accepted", q, markers_accepted[q],
                              markers_sent[q]));
      else
        $display("[%0d] quad %0d: %0d directed marker headers accepted among random ones", cycle, q,
                 markers_accepted[q]);
    end
  endfunction

  // Core reset in mid-traffic just after an injected link or timestamp error. The error is armed and
  // its header sent while the quads are idle, so that the header's enqueue is the next link write. The
  // bench leaves the header's queue alone, traffic resumes, and the core is reset a few cycles later.
  // Every register must read its reset value, and the workload that follows must run at full rate
  task automatic reset_after_errors(input bit stamp);
    int delays[3] = '{0, 10, 200};
    string what;
    bit [8:0] injection;
    bit [7:0] route;
    int n;
    what = stamp ? "stamp_reset" : "link_reset";
    power_up_reset();
    program_full_routes();
    route = direct_route();
    for (int round = 0; round < 3; round++) begin
      $display("[%0d] %s: traffic, round %0d", cycle, what, round);
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 1;
        scheduler_auto[q] = 1;
      end
      wait_cycles(500);

      // Let the quads fall idle, done reports held so that no free reaches the link SRAM
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 0;
        scheduler_auto[q] = 0;
        done_hold[q] = 1;
      end
      wait_quiet(2000, {what, " idle"});
      wait_cycles(20);

      // Arm one error per quad and send its header
      n = 4 * round + 1;
      for (int q = 0; q < 4; q++) begin
        if (stamp)
          injection = 9'h100;
        else
          injection = q < 2 ? 9'h043 : 9'h040 | 9'(1 << q);
        reg_write(quad_address(q, REG_ERR_INJ), injection);
        stamp_inject_next[q] = stamp;
        link_inject_next[q] = stamp ? 0 : (q < 2 ? 2 : 1);
        scheduler_stopped[q][n] = 1;
        send_header(q, header_for(q, n / 4, n % 4, {route, 8'($urandom)}));
      end
      wait_headers(400);
      for (int q = 0; q < 4; q++)
        while (quads[q].awaiting_response.size() > 0)
          @(posedge clk);
      for (int q = 0; q < 4; q++)
        reg_check(quad_address(q, REG_ERR_INJ), stamp ? 0 : (q < 2 ? 32'h03 : 32'(1 << q)), 32'hffff_ffff,
                  $sformatf("quad %0d ERR_INJ after use", q));

      // Resume traffic, then reset the core in the middle of it
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 1;
        scheduler_auto[q] = 1;
        done_hold[q] = 0;
      end
      wait_cycles(delays[round]);
      $display("[%0d] %s: core reset %0d cycles into the traffic after the %s errors", cycle, what,
               delays[round], stamp ? "timestamp" : "link");
      for (int q = 0; q < 4; q++) begin
        header_auto[q] = 0;
        scheduler_auto[q] = 0;
      end
      core_reset_pulse(8);
      wait_credits();
      check_reset_values();

      // Full-rate traffic with directed markers, then every descriptor accounted for
      markers_on = 1;
      fork
        marker_feed();
      join_none
      run_workload("", 2000);
      markers_on = 0;
      drain_and_check();
      check_markers();
    end
  endtask

  task automatic test_link_reset();
    reset_after_errors(0);
  endtask

  task automatic test_stamp_reset();
    reset_after_errors(1);
  endtask

  // Runs named in a comma-separated list, each in turn from its own power-up reset
  task automatic run_tests(input string names);
    string name;
    int start;
    int count;
    count = 0;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",")
        continue;
      name = names.substr(start, i - 1);
      start = i + 1;
      count++;
      $display("[%0d] starting run %s, number %0d of %s", cycle, name, count, names);
      watchdog_cycles = cycle + 400000;
      run_test(name);
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "survivors": test_survivors();
      "workload": test_workload();
      "queues": test_queues();
      "deq_done": test_deq_done();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_handshakes": test_reset_handshakes();
      "aging": test_aging();
      "sweep": test_sweep();
      "errors": test_errors();
      "tables": test_tables();
      "random": test_random();
      "stopped_queue": test_stopped_queue();
      "link_reset": test_link_reset();
      "stamp_reset": test_stamp_reset();
      "link_traffic": test_link_traffic();
      default: model_error($sformatf("unknown run %s", name));
    endcase
  endtask
