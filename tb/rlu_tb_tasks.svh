// Bench procedures shared by the runs

  // Clear bench state, which gate-level runs may otherwise start at random
  function automatic void clear_bench_state();
    for (int q = 0; q < 4; q++) begin
      header_queue[q].delete();
      command_queue[q].delete();
      header_auto[q] = 0;
      header_have[q] = 0;
      header_queued[q] = 0;
      offered_cycles[q] = 0;
      markers_sent[q] = 0;
      markers_accepted[q] = 0;
      last_record[q] = null;
      stamp_inject_next[q] = 0;
      link_inject_next[q] = 0;
      tag_counter[q] = 0;
      command_credits[q] = 0;
      credits_owed[q] = 0;
      initial_credits[q] = 0;
      for (int n = 0; n < 16; n++)
        outstanding[q][n] = 0;
      scheduler_auto[q] = 0;
      scheduler_pointer[q] = 0;
      for (int n = 0; n < 16; n++)
        status_flag[q][n] = 0;
      for (int n = 0; n < 16; n++)
        empty_since[q][n] = -1;
      for (int n = 0; n < 16; n++)
        scheduler_stopped[q][n] = 0;
      for (int n = 0; n < 16; n++)
        drain_empty[q][n] = 0;
      done_hold[q] = 0;
      for (int n = 0; n < 4; n++)
        response_status_count[q][n] = 0;
      last_response[q] = 0;
      discard_outstanding[q] = 0;
      discard_grants[q] = 0;
      discard_auto[q] = 0;
      last_discard[q] = 0;
      for (int n = 0; n < 4; n++)
        discard_seen[q][n] = 0;
      rbus_history[q] = 0;
    end
    drain_mode = 0;
    accepted_total = 0;
    refused_total = 0;
    stream_writes = 0;
    slverr_seen = 0;
  endfunction

  // Stimulus settings of a run that has changed none, restored by every power-up reset
  function automatic void set_default_stimulus();
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 0;
      scheduler_auto[q] = 0;
      discard_auto[q] = 1;
      done_hold[q] = 0;
      discard_grants[q] = 0;
    end
    header_rate = 100;
    header_period = 0;
    id_mode = 1;
    id_high_limit = 16;
    id_low_limit = 16;
    fixed_port = -1;
    fixed_priority = -1;
    parity_error_rate = 0;
    out_ready_rate = 100;
    done_delay_min = 8;
    done_delay_max = 40;
    discard_delay = 6;
    enqueue_settle = 0;
    bready_rate = 100;
    rready_rate = 100;
  endfunction

  // Hold every input at rest
  task automatic init_inputs();
    rst_n = 1;
    axi_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rbus_in = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
    for (int q = 0; q < 4; q++) begin
      hdr_in_valid[q] = 0;
      hdr_in_data[q] = 0;
      hdr_out_ready[q] = 0;
      deq_cmd_valid[q] = 0;
      deq_cmd_queue[q] = 0;
      deq_done_valid[q] = 0;
      deq_done_desc[q] = 0;
      dsc_credit[q] = 0;
    end
    set_default_stimulus();
    tb_div = 127;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Start both pins high for a few cycles, so that the synchronized resets fall with an edge whatever
  // state the flops power up in. In a chained run the run before has left its settings, queues and model
  // state behind, so all of them are cleared while the core is held in reset. Only the quads in
  // credit_quads get discard credits after the reset
  task automatic power_up_reset(input bit [3:0] credit_quads = 4'hf);
    wait_cycles(3);
    #1;
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(12);
    clear_bench_state();
    set_default_stimulus();
    for (int q = 0; q < 4; q++)
      discard_auto[q] = credit_quads[q];
    reset_quad_state();
    $display("[%0d] bench settings and model reset", cycle);
    checking = 1;
    wait_cycles(4);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(4);
    wait_credits();
    $display("[%0d] reset done", cycle);
  endtask

  // Wait for the four command credits of every quad
  task automatic wait_credits();
    int waited;
    waited = 0;
    while ((initial_credits[0] + initial_credits[1] + initial_credits[2] + initial_credits[3]) < 16 &&
           waited < 200) begin
      @(posedge clk);
      waited++;
    end
    for (int q = 0; q < 4; q++)
      if (initial_credits[q] != 4)
        model_error($sformatf("quad %0d returned %0d command credits after reset, expected 4", q,
                              initial_credits[q]));
  endtask

  // Wait until no transfer is outstanding, or fail
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!bench_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_quiet())
      model_error($sformatf("%s: traffic did not settle in %0d cycles (%s)", what, limit, quiet_report()));
  endtask

  // No header, command, done or discard outstanding
  function automatic bit bench_quiet();
    for (int q = 0; q < 4; q++) begin
      if (header_queue[q].size() > 0 || header_have[q] || quads[q].awaiting_response.size() > 0 ||
          command_fifo[q].size() > 0 || command_queue[q].size() > 0 || quads[q].expected_discard.size() > 0 ||
          east_events[q].size() > 0)
        return 0;
      if (!done_hold[q] && done_list[q].size() > 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic string quiet_report();
    string text;
    text = "";
    for (int q = 0; q < 4; q++)
      text = {text, $sformatf("q%0d hdr %0d/%0d rsp %0d cmd %0d done %0d dsc %0d; ", q, header_queue[q].size(),
                              header_have[q], quads[q].awaiting_response.size(), command_fifo[q].size(),
                              done_list[q].size(), quads[q].expected_discard.size())};
    return text;
  endfunction

  // Queue a header for its quad
  task automatic send_header(input int q, input bit [39:0] header);
    header_queue[q].push_back(header);
  endtask

  task automatic wait_headers(input int limit);
    int waited;
    waited = 0;
    while ((header_queue[0].size() + header_queue[1].size() + header_queue[2].size() +
            header_queue[3].size()) > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      model_error($sformatf("headers not accepted in %0d cycles", limit));
  endtask

  // Build a header with a running tag
  function automatic bit [39:0] header_for(int q, int port, int priority_level, bit [15:0] destination);
    bit [39:0] header;
    header = make_header(2'(port), 2'(priority_level), 4'($urandom), destination, 7'($urandom),
                         8'(tag_counter[q]));
    tag_counter[q]++;
    return header;
  endfunction

  // Issue a dequeue command
  task automatic send_command(input int q, input int queue_number);
    command_queue[q].push_back(queue_number);
  endtask

  // Route set for directed runs: level-0 entries 0 to 15, level-1 low bytes 0 to 15 of each table
  task automatic program_small_routes();
    bit [14:0] entry;
    $display("[%0d] programming the small route set", cycle);
    for (int i = 0; i < 16; i++) begin
      case (i)
        6: entry = {2'd0, 9'($urandom), 4'($urandom)};
        7: entry = {2'd3, 9'($urandom), 4'($urandom)};
        8, 9, 10, 11: entry = {2'd2, 9'($urandom), 2'($urandom), 2'(i - 8)};
        default: entry = {2'd1, 9'($urandom), 4'(3 * i + 1)};
      endcase
      write_l0(i, entry);
    end
    for (int t = 0; t < 4; t++) begin
      for (int low = 0; low < 16; low++) begin
        entry = {low % 7 != 3, 10'($urandom), 4'($urandom)};
        write_l1(256 * t + low, entry);
      end
    end
    $display("[%0d] small route set programmed", cycle);
  endtask

  // Full route set for uniform IDs: every level-0 entry and every entry of the four level-1 tables, before
  // the first header. The register block starts one table access in 32 cycles, so the 1,280 writes take
  // about 41,000 cycles. Like the SRAMs, the tables outlive a power-up reset, so the writes are left out when
  // an earlier run of the simulation wrote every entry and no table write has been lost since
  task automatic program_full_routes(input bit power_window = 0);
    bit [14:0] entry;
    int pick;
    longint start;
    if (routes.all_written() && !table_write_lost) begin
      $display("[%0d] every table entry written earlier in this simulation, full route set kept", cycle);
      return;
    end
    start = cycle;
    $display("[%0d] programming every level-0 entry and every level-1 table", cycle);
    for (int i = 0; i < 256; i++) begin
      pick = $urandom_range(99);
      if (pick < 6)
        entry = {2'd0, 9'($urandom), 4'($urandom)};
      else if (pick < 8)
        entry = {2'd3, 9'($urandom), 4'($urandom)};
      else if (pick < 28)
        entry = {2'd2, 9'($urandom), 2'($urandom), 2'($urandom)};
      else
        entry = {2'd1, 9'($urandom), 4'($urandom)};
      write_l0(i, entry);
    end
    for (int j = 0; j < 1024; j++) begin
      // Open the power window with 512 writes left, as many as the workload made before every entry was
      // written, so that power stays measured on the run that its targets were set on
      if (power_window && j == 512)
        $display("FIGURE power_window_ns %0.3f", $realtime);
      entry = {$urandom_range(99) < 94, 10'($urandom), 4'($urandom)};
      write_l1(j, entry);
    end
    if (!routes.all_written())
      model_error("full route set left an entry unwritten or with a parity error");
    table_write_lost = 0;
    $display("[%0d] full route set programmed, 1280 writes in %0d cycles", cycle, cycle - start);
  endtask

  // Snapshot of one quad while nothing moves: FREE and QDEPTH against the model
  task automatic check_quad_snapshot(input int q, input string where);
    bit [31:0] data;
    int depth_total;
    int flight;
    depth_total = 0;
    flight = quads[q].flight_count();
    for (int n = 0; n < 16; n++) begin
      reg_read(quad_address(q, REG_QDEPTH + n), data);
      depth_total += data[9:0];
      if (data[9:0] != quads[q].queue[n].size())
        model_error($sformatf("%s: quad %0d QDEPTH%0d reads %0d, expected %0d%s", where, q, n, data[9:0],
                              quads[q].queue[n].size(), quads[q].stopped[n] ? " (stopped)" : ""));
      if (data[31:10] != 0)
        model_error($sformatf("%s: quad %0d QDEPTH%0d unused bits %08h", where, q, n, data));
    end
    reg_read(quad_address(q, REG_FREE), data);
    if (data != quads[q].free_count)
      model_error($sformatf("%s: quad %0d FREE reads %0d, expected %0d (queued %0d, in flight %0d, stopped %0d)",
                            where, q, data, quads[q].free_count, quads[q].queued_count(), flight,
                            quads[q].stopped_count));
    if (quads[q].stopped_count == 0 && data + depth_total + flight != NUM_DESC)
      model_error($sformatf("%s: quad %0d FREE %0d + QDEPTH %0d + in flight %0d is not 512", where, q, data,
                            depth_total, flight));
    $display("[%0d] %s: quad %0d free %0d queued %0d in flight %0d", cycle, where, q, data, depth_total, flight);
  endtask

  // Counters and status registers of one quad after a drain
  task automatic check_quad_registers(input int q);
    bit [31:0] data;
    bit [31:0] stopped_mask;
    stopped_mask = 0;
    for (int n = 0; n < 16; n++)
      stopped_mask[n] = quads[q].stopped[n];
    stopped_mask[16] = quads[q].free_stopped;
    reg_check(quad_address(q, REG_QSTOP), stopped_mask, 32'hffff_ffff, $sformatf("quad %0d QSTOP", q));
    reg_check(quad_address(q, REG_COUNT_HDR), {16'(quads[q].refused_count), 16'(quads[q].accepted_count)},
              32'hffff_ffff, $sformatf("quad %0d COUNT_HDR", q));
    reg_check(quad_address(q, REG_COUNT_DEQ), {16'(quads[q].purged_count), 16'(quads[q].dequeued_count)},
              32'hffff_ffff, $sformatf("quad %0d COUNT_DEQ", q));
    reg_read(quad_address(q, REG_ERR_STAT), data);
    if (quads[q].corrected_count == 0 ? data[15:0] != 0 : data[15:0] < quads[q].corrected_count)
      model_error($sformatf("quad %0d ERR_STAT corrected %0d, expected %0d", q, data[15:0],
                            quads[q].corrected_count));
    if (quads[q].stamp_error_count == 0 ? data[31:16] != 0 : data[31:16] < quads[q].stamp_error_count)
      model_error($sformatf("quad %0d ERR_STAT timestamp %0d, expected %0d", q, data[31:16],
                            quads[q].stamp_error_count));
    for (int p = 0; p < 4; p++)
      reg_check(quad_address(q, REG_TTL + p), quads[q].ttl[p], 32'hffff_ffff, $sformatf("quad %0d TTL%0d", q, p));
  endtask

  // Stop headers, empty every queue, report every done, then account for every descriptor
  task automatic drain_and_check();
    int waited;
    bit busy;
    bit [31:0] data;
    longint lookups;
    $display("[%0d] drain: stopping headers", cycle);
    for (int q = 0; q < 4; q++) begin
      header_auto[q] = 0;
      done_hold[q] = 0;
      discard_auto[q] = 1;
      scheduler_auto[q] = 1;
    end
    out_ready_rate = 100;
    done_delay_min = 2;
    done_delay_max = 12;
    waited = 0;
    while ((header_queue[0].size() + header_queue[1].size() + header_queue[2].size() + header_queue[3].size() > 0 ||
            header_have[0] || header_have[1] || header_have[2] || header_have[3]) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end

    // Dequeue until every queue answers empty and the model agrees
    $display("[%0d] drain: emptying queues", cycle);
    for (int round = 0; round < 8; round++) begin
      for (int q = 0; q < 4; q++)
        for (int n = 0; n < 16; n++)
          drain_empty[q][n] = 0;
      drain_mode = 1;
      waited = 0;
      busy = 1;
      while (busy && waited < 20000) begin
        @(posedge clk);
        waited++;
        busy = 0;
        for (int q = 0; q < 4; q++) begin
          for (int n = 0; n < 16; n++)
            if (!drain_empty[q][n])
              busy = 1;
          if (command_fifo[q].size() > 0 || done_list[q].size() > 0 || quads[q].awaiting_response.size() > 0 ||
              east_events[q].size() > 0)
            busy = 1;
        end
      end
      drain_mode = 0;
      busy = 0;
      for (int q = 0; q < 4; q++)
        if (quads[q].queued_count() > 0 || quads[q].expected_discard.size() > 0)
          busy = 1;
      if (!busy)
        break;
      wait_cycles(50);
    end
    for (int q = 0; q < 4; q++) begin
      scheduler_auto[q] = 0;
      for (int n = 0; n < 16; n++) begin
        if (!quads[q].stopped[n] && quads[q].queue[n].size() > 0)
          model_error($sformatf("drain: quad %0d queue %0d still holds %s", q, n, quads[q].queue[n][0].describe()));
      end
      if (quads[q].expected_discard.size() > 0)
        model_error($sformatf("drain: quad %0d still expects the discard of %s", q,
                              quads[q].expected_discard[0].describe()));
    end
    wait_quiet(2000, "drain");
    wait_cycles(40);

    // Status flags, credits and descriptors
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < 16; n++) begin
        if (status_flag[q][n] != quads[q].stopped[n])
          model_error($sformatf("drain: quad %0d queue %0d last status event says nonempty %0d", q, n,
                                status_flag[q][n]));
        if (quads[q].late_joiner(n) != null)
          model_error($sformatf("drain: stopped queue %0d of quad %0d took %s after the stop at %0d", n, q,
                                quads[q].late_joiner(n).describe(), quads[q].stop_seen[n]));
      end
      if (command_credits[q] != 4)
        model_error($sformatf("drain: quad %0d holds %0d command credits, expected 4", q, command_credits[q]));
      if (quads[q].flight_count() != 0)
        model_error($sformatf("drain: quad %0d has %0d descriptors in flight", q, quads[q].flight_count()));
      check_quad_snapshot(q, "drain");
      reg_check(quad_address(q, REG_FREE), NUM_DESC - quads[q].stopped_count, 32'hffff_ffff,
                $sformatf("quad %0d FREE after drain", q));
      check_quad_registers(q);
    end
    lookups = 0;
    for (int q = 0; q < 4; q++)
      lookups += quads[q].accepted_count;
    reg_check(ADDR_LOOKUPS, 32'(lookups), 32'hffff_ffff, "LOOKUPS");
    $display("[%0d] drain: done, %0d accepted, %0d refused, %0d lookups since reset", cycle, accepted_total,
             refused_total, lookups);
  endtask

  // Print the verdict as the last line
  task automatic finish_run();
    $display("[%0d] run %s: rbus checked %0d cycles, %0d table accesses", cycle, test_name, rbus_checked,
             table_accesses);
    report_bounds();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
