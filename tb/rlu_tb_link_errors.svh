// Link errors among traffic

  bit link_run_on = 0;
  bit link_paused[4];
  int link_header_rate = 0;
  int link_command_rate = 0;
  longint link_hold_until[4][16];
  bit link_alone[4][16];

  // Ticks that a packet may age while the one behind it settles into its queue
  function automatic int settle_ticks();
    return (ENQUEUE_SETTLE + 64) / (tb_div + 1) + 2;
  endfunction

  // A new header for queue n would rewrite a flipped tail that aging may remove before the rewrite is
  // certain, which makes the word's state at the purge unknown
  function automatic bit follower_blocked(int q, int n);
    packet_record tail;
    tail = null;
    for (int i = quads[q].queue[n].size() - 1; i >= 0 && tail == null; i--)
      if (quads[q].enqueues(quads[q].queue[n][i], cycle) != 0)
        tail = quads[q].queue[n][i];
    if (quads[q].stopped[n])
      return 1;
    if (tail == null || tail.link_error == 0)
      return 0;
    return tail.stamp_bad ||
           tick + settle_ticks() - tail.arrival > quads[q].ttl[tail.priority_level] - quads[q].tolerance - 2;
  endfunction

  // A dequeue of queue n could read a flipped word while the enqueue behind it may still be in flight
  function automatic bit removal_blocked(int q, int n);
    bit flipped;
    flipped = 0;
    for (int i = 0; i < quads[q].queue[n].size(); i++) begin
      if (quads[q].queue[n][i].link_error != 0)
        flipped = 1;
      else if (flipped && quads[q].enqueues(quads[q].queue[n][i], cycle) != 0 &&
               (quads[q].queue[n][i].answered < 0 ||
                quads[q].queue[n][i].answered + ENQUEUE_SETTLE + 8 > cycle))
        return 1;
    end
    return 0;
  endfunction

  // Header of any transaction type for queue n, mostly to entries that hit
  function automatic bit [39:0] link_header(int q, int n, bit hit);
    bit [15:0] destination;
    destination = hit ? hit_id($urandom_range(15)) : {8'($urandom_range(15)), 8'($urandom_range(15))};
    return make_header(2'(n / 4), 2'(n % 4), 4'($urandom), destination, 7'($urandom), 8'(tag_counter[q]++));
  endfunction

  // Offer headers to random queues
  task automatic link_headers();
    int n;
    while (link_run_on) begin
      @(posedge clk);
      for (int q = 0; q < 4; q++) begin
        if (link_paused[q] || header_queue[q].size() > 0 || $urandom_range(99) >= link_header_rate)
          continue;
        n = $urandom_range(15);
        if (!follower_blocked(q, n) && !(link_alone[q][n] && link_hold_until[q][n] > cycle))
          send_header(q, link_header(q, n, $urandom_range(99) < 85));
      end
    end
  endtask

  // Dequeue random non-empty queues, one command per queue at a time
  task automatic link_commands();
    int start;
    int n;
    while (link_run_on) begin
      @(posedge clk);
      for (int q = 0; q < 4; q++) begin
        if (command_queue[q].size() > 0 || command_credits[q] == 0 || $urandom_range(99) >= link_command_rate)
          continue;
        start = $urandom_range(15);
        for (int i = 0; i < 16; i++) begin
          n = (start + i) % 16;
          if (quads[q].queue[n].size() > 0 && outstanding[q][n] == 0 && !scheduler_stopped[q][n] &&
              link_hold_until[q][n] <= cycle && !removal_blocked(q, n)) begin
            send_command(q, n);
            break;
          end
        end
      end
    end
  endtask

  // Nothing in quad q can write the link SRAM before the next enqueue: every header has been looked up,
  // no discard is due, no head can expire within the margin, and the frees have passed the free list
  function automatic bit link_writes_quiet(int q, longint last_free, int margin);
    packet_record head;
    if (header_queue[q].size() > 0 || header_have[q] || quads[q].awaiting_response.size() > 0 ||
        quads[q].expected_discard.size() > 0 || cycle - last_free < 16)
      return 0;
    for (int n = 0; n < 16; n++) begin
      if (quads[q].stopped[n])
        continue;
      for (int i = 0; i < quads[q].queue[n].size(); i++)
        if (quads[q].enqueues(quads[q].queue[n][i], cycle) != 1 || quads[q].queue[n][i].answered < 0 ||
            quads[q].queue[n][i].answered + ENQUEUE_SETTLE > cycle)
          return 0;
      if (quads[q].queue[n].size() > 0) begin
        head = quads[q].queue[n][0];
        if (head.stamp_bad ||
            tick + margin - head.arrival > quads[q].ttl[head.priority_level] - quads[q].tolerance)
          return 0;
      end
    end
    return 1;
  endfunction

  // Arm one injection on quad q once its link writes are quiet, and give it to a header for queue n
  task automatic link_inject(input int q, input int n, input bit [5:0] mask, input int hold, output bit done);
    int waited;
    int frees;
    longint last_free;
    bit [31:0] data;
    int kind;
    kind = $countones(mask);
    done = 0;
    link_paused[q] = 1;
    done_hold[q] = 1;
    last_free = cycle;
    frees = quads[q].purged_count + quads[q].route_discard_count;
    waited = 0;
    while (!link_writes_quiet(q, last_free, 16) && waited < 1500) begin
      @(posedge clk);
      waited++;
      if (quads[q].purged_count + quads[q].route_discard_count != frees) begin
        frees = quads[q].purged_count + quads[q].route_discard_count;
        last_free = cycle;
      end
    end
    if (link_writes_quiet(q, last_free, 16) && !follower_blocked(q, n)) begin
      link_inject_next[q] = kind;
      reg_write(quad_address(q, REG_ERR_INJ), {25'd0, 1'b1, mask});
      if (!link_writes_quiet(q, last_free, 0) || quads[q].purged_count + quads[q].route_discard_count != frees)
        model_error($sformatf("quad %0d: link writes possible while ERR_INJ was armed", q));
      link_hold_until[q][n] = cycle + hold;
      send_header(q, link_header(q, n, 1));
      waited = 0;
      while ((header_queue[q].size() > 0 || header_have[q] || quads[q].awaiting_response.size() > 0) &&
             waited < 400) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(40);
      reg_read(quad_address(q, REG_ERR_INJ), data);
      if (last_record[q].desc < 0) begin
        model_error($sformatf("quad %0d: header for the injection refused", q));
      end else if (data != {26'd0, mask}) begin
        model_error($sformatf("quad %0d: ERR_INJ reads %08h after the enqueue, expected %08h", q, data,
                              {26'd0, mask}));
      end else begin
        $display("[%0d] link_traffic: %s flipped by mask %02h, queue held for %0d cycles", cycle,
                 last_record[q].describe(), mask, hold);
        done = 1;
      end
    end else begin
      $display("[%0d] link_traffic: quad %0d not quiet after %0d cycles, no injection", cycle, q, waited);
    end
    link_inject_next[q] = 0;
    done_hold[q] = 0;
    link_paused[q] = 0;
  endtask

  // Check ERR_STAT and QSTOP against the model while traffic stands still
  task automatic link_check_registers(input string where);
    bit [31:0] data;
    bit [31:0] stopped_mask;
    for (int q = 0; q < 4; q++) begin
      reg_read(quad_address(q, REG_ERR_STAT), data);
      if (data != {16'(quads[q].stamp_error_count), 16'(quads[q].corrected_count)})
        model_error($sformatf("%s: quad %0d ERR_STAT %08h, expected %0d timestamp and %0d corrected", where, q, data,
                              quads[q].stamp_error_count, quads[q].corrected_count));
      stopped_mask = 0;
      for (int n = 0; n < 16; n++)
        stopped_mask[n] = quads[q].stopped[n];
      stopped_mask[16] = quads[q].free_stopped;
      reg_check(quad_address(q, REG_QSTOP), stopped_mask, 32'hffff_ffff, $sformatf("%s: quad %0d QSTOP", where, q));
    end
  endtask

  // Random traffic on every quad and queue, with single and double link errors armed among it
  task automatic test_link_traffic();
    int q;
    int n;
    int armed[3];
    int clean;
    int flipped;
    int races;
    int corrected;
    int purged;
    int stops;
    bit done;
    int bit_index;
    bit [5:0] mask;
    power_up_reset();
    program_small_routes();
    enqueue_settle = 300;
    set_tb_div(7);
    for (q = 0; q < 4; q++) begin
      set_ttl(q, 0, 40);
      set_ttl(q, 1, 90);
      set_ttl(q, 2, 250);
      link_paused[q] = 0;
      for (n = 0; n < 16; n++) begin
        link_hold_until[q][n] = 0;
        link_alone[q][n] = 0;
      end
    end
    armed = '{0, 0, 0};
    link_header_rate = 25;
    link_command_rate = 20;
    link_run_on = 1;
    fork
      link_headers();
      link_commands();
    join_none

    for (int step = 0; step < 32; step++) begin
      wait_cycles($urandom_range(600, 100));
      if (step % 8 == 4) begin
        link_header_rate = $urandom_range(40, 10);
        link_command_rate = $urandom_range(40, 5);
        $display("[%0d] link_traffic: headers %0d%%, commands %0d%% a cycle", cycle, link_header_rate,
                 link_command_rate);
      end
      q = step % 4;
      n = $urandom_range(15);
      bit_index = $urandom_range(5);
      mask = 6'd1 << bit_index;
      if (step % 3 == 1)
        mask |= 6'd1 << ((bit_index + 1 + $urandom_range(4)) % 6);

      // Leave a single flip alone at the tail of a priority 0 queue in some steps, so that aging is sure to
      // remove it while its word is still flipped. Random traffic otherwise rewrites most such tails first
      if (step % 8 == 3) begin
        n = 4 * $urandom_range(3);
        link_alone[q][n] = 1;
        link_inject(q, n, mask, 1200, done);
      end else begin
        link_inject(q, n, mask, $urandom_range(3) == 0 ? 0 : $urandom_range(1200, 100), done);
      end
      if (done)
        armed[$countones(mask)]++;

      // Queue a packet behind the injected one at once in every other step
      if (done && step % 2 == 0 && !follower_blocked(q, n))
        send_header(q, link_header(q, n, 1));
    end

    // Let every enqueue settle, then check the error registers
    link_run_on = 0;
    wait_cycles(ENQUEUE_SETTLE + 100);
    wait_quiet(2000, "link traffic");
    wait_cycles(40);
    link_check_registers("link_traffic");

    // Report what the run reached
    clean = 0;
    flipped = 0;
    races = 0;
    corrected = 0;
    purged = 0;
    stops = 0;
    for (q = 0; q < 4; q++) begin
      clean += quads[q].link_clean_count;
      flipped += quads[q].link_flipped_count;
      races += quads[q].link_race_count;
      corrected += quads[q].corrected_count;
      purged += quads[q].corrected_purge_count;
      for (n = 0; n < 16; n++)
        stops += quads[q].stopped[n];
    end
    $display("[%0d] link_traffic: %0d single and %0d double flips armed, %0d read flipped, %0d rewritten clean, %0d races",
             cycle, armed[1], armed[2], flipped, clean, races);
    $display("[%0d] link_traffic: %0d corrected reads, %0d of them by purges, %0d stopped queues", cycle, corrected,
             purged, stops);
    if (races != 0)
      model_error($sformatf("link_traffic: %0d flipped entries removed while the enqueue behind them was in flight",
                            races));
    if (armed[1] < 8 || armed[2] < 4 || clean == 0 || flipped == 0 || corrected == 0 || purged == 0 || stops == 0)
      model_error("link_traffic: the run did not reach every case");

    // Drain, then recover the stopped queues with a core reset
    drain_and_check();
    $display("[%0d] link_traffic: core reset to recover %0d stopped queues", cycle, stops);
    core_reset_pulse(8);
    wait_credits();
    for (q = 0; q < 4; q++) begin
      reg_check(quad_address(q, REG_FREE), NUM_DESC, 32'hffff_ffff, $sformatf("quad %0d FREE after reset", q));
      reg_check(quad_address(q, REG_QSTOP), 0, 32'hffff_ffff, $sformatf("quad %0d QSTOP after reset", q));
      reg_check(quad_address(q, REG_ERR_STAT), 0, 32'hffff_ffff, $sformatf("quad %0d ERR_STAT after reset", q));
    end
  endtask

  bit stopped_feed_on = 0;
  bit stopped_capture_on = 0;
  packet_record stopped_feed[$];

  // Offer quad 0 headers at the four ports' rate, for queues 5 and 0 in turn, all hits, and keep the record
  // of each one accepted
  task automatic stopped_queue_feed();
    bit for_stopped;
    packet_record seen;
    seen = last_record[0];
    for_stopped = 1;
    while (stopped_capture_on) begin
      @(posedge clk);
      if (last_record[0] != seen) begin
        seen = last_record[0];
        stopped_feed.push_back(seen);
      end
      if (stopped_feed_on && header_queue[0].size() < 2 && $urandom_range(99) < 45) begin
        send_header(0, header_for(0, for_stopped, for_stopped, hit_id($urandom_range(15))));
        for_stopped = !for_stopped;
      end
    end
  endtask

  // An uncorrectable entry stops queue 5 of quad 0, and headers for it and for queue 0 keep coming
  task automatic test_stopped_queue();
    int waited;
    int sent[16];
    int refused[16];
    int joined;
    int depth_peak;
    bit [31:0] data;
    power_up_reset();
    program_small_routes();

    // Stop queue 5 with two flipped check bits in its only entry
    $display("[%0d] stopped_queue: stopping queue 5 of quad 0", cycle);
    reg_write(quad_address(0, REG_ERR_INJ), 32'h0000_0043);
    link_inject_next[0] = 2;
    send_header(0, header_for(0, 1, 1, hit_id(1)));
    waited = 0;
    while (!status_flag[0][5] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!status_flag[0][5])
      model_error("stopped_queue: queue 5 not reported non-empty");
    send_command(0, 5);
    wait_quiet(400, "stop");
    if (last_response[0] != 28'hc00_0000)
      model_error($sformatf("stopped_queue: queue 5 answered %07h, expected status 3", last_response[0]));
    reg_check(quad_address(0, REG_QSTOP), 32'h0000_0020, 32'hffff_ffff, "stopped_queue: quad 0 QSTOP");

    // Dequeue queue 0 as it fills and report done a cycle later, with every discard credit returned at once
    $display("[%0d] stopped_queue: traffic for queues 0 and 5", cycle);
    scheduler_auto[0] = 1;
    done_delay_min = 1;
    done_delay_max = 1;
    discard_delay = 1;
    stopped_feed.delete();
    stopped_feed_on = 1;
    stopped_capture_on = 1;
    fork
      stopped_queue_feed();
    join_none

    // Sample QDEPTH5 through the traffic, which fills the quad within 2,300 cycles if the stopped queue takes it
    depth_peak = 0;
    for (int step = 0; step < 12; step++) begin
      wait_cycles(250);
      reg_read(quad_address(0, REG_QDEPTH + 5), data);
      if (data[9:0] > depth_peak)
        depth_peak = data[9:0];
    end
    stopped_feed_on = 0;
    wait_quiet(2000, "stopped_queue traffic");
    wait_cycles(40);
    stopped_capture_on = 0;

    // Count the outcomes of the headers by queue
    for (int n = 0; n < 16; n++) begin
      sent[n] = 0;
      refused[n] = 0;
    end
    joined = 0;
    foreach (stopped_feed[i]) begin
      sent[stopped_feed[i].queue_number()]++;
      if (stopped_feed[i].answered < 0)
        refused[stopped_feed[i].queue_number()]++;
      else if (stopped_feed[i].queue_number() == 5 && quads[0].find_in_queue(5, stopped_feed[i].desc) >= 0)
        joined++;
    end
    $display("[%0d] stopped_queue: queue 0 %0d headers, %0d refused; queue 5 %0d headers, %0d discarded as stopped, %0d queued; QDEPTH5 at most %0d",
             cycle, sent[0], refused[0], sent[5], quads[0].stopped_discard_count, joined, depth_peak);
    if (sent[0] < 400 || sent[5] < 400)
      model_error($sformatf("stopped_queue: %0d and %0d headers for queues 0 and 5, expected 400 each", sent[0],
                            sent[5]));
    if (refused[0] != 0)
      model_error($sformatf("stopped_queue: %0d headers for queue 0 refused beside stopped queue 5", refused[0]));
    if (joined != 0 || quads[0].stopped_discard_count != sent[5] - refused[5])
      model_error($sformatf("stopped_queue: %0d of %0d headers for stopped queue 5 discarded, %0d queued",
                            quads[0].stopped_discard_count, sent[5] - refused[5], joined));
    if (depth_peak > 2)
      model_error($sformatf("stopped_queue: QDEPTH5 reached %0d after the stop", depth_peak));

    // Drain, then every descriptor but the stopped head is free
    drain_and_check();
    reg_check(quad_address(0, REG_FREE), NUM_DESC - 1, 32'hffff_ffff, "stopped_queue: quad 0 FREE after drain");
    reg_check(quad_address(0, REG_QDEPTH + 5), 1, 32'hffff_ffff, "stopped_queue: quad 0 QDEPTH5 after drain");
  endtask
