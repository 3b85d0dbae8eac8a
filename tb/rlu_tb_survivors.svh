// Table access start and core resets against a purge

  localparam int SLOT_ROUNDS = 10;
  localparam int IDLE_WRITES = 24;

  // The scheduler holds no command credit while the core is in reset, so it sends no command then
  always @(posedge clk)
    if (checking)
      for (int q = 0; q < 4; q++)
        if (deq_cmd_valid[q] === 1'b1 && (!rst_n || !core_active))
          model_error($sformatf("quad %0d: the bench sent a dequeue command while the core is in reset", q));

  // Table writes after idle times of 40 to 70 cycles, which must all start at once, so that each takes the same
  // time from acceptance to response but for the phase of the clock crossing
  task automatic check_idle_table_writes();
    axi_result_t result;
    longint fastest;
    longint slowest;
    longint taken;
    int index;
    fastest = -1;
    slowest = -1;
    for (int i = 0; i < IDLE_WRITES; i++) begin
      wait_cycles(40 + $urandom_range(30));
      index = 512 + i;
      axi_acquire();
      @(posedge axi_clk);
      routes.begin_l1_write(index, 15'(i), cycle);
      axi_write_raw(l1_address(index), {17'd0, 15'(i)}, 4'hf, 0, result);
      axi_release();
      table_accesses++;
      if (result.dropped || result.resp !== RESP_OKAY) begin
        table_write_lost = 1;
        model_error($sformatf("idle table write %0d answered %b", i, result.resp));
        continue;
      end
      routes.end_l1_write(index, result.answered);
      taken = result.answered - result.accepted;
      if (fastest < 0 || taken < fastest)
        fastest = taken;
      if (taken > slowest)
        slowest = taken;
    end
    $display("[%0d] survivors: table writes after idle times took %0d to %0d cycles", cycle, fastest, slowest);
    if (slowest - fastest > 2)
      model_error($sformatf("table writes after idle times took %0d to %0d cycles, so some waited for a slot",
                            fastest, slowest));
  endtask

  // Header for queue n that hits level-0 entry 0, to be purged
  function automatic bit [39:0] survivor_header(int q, int n);
    bit [39:0] header;
    header = make_header(2'(n / 4), 2'(n % 4), 4'h5, hit_id(n), 7'($urandom), 8'(tag_counter[q]));
    tag_counter[q]++;
    return header;
  endfunction

  // Fill every queue of quad 0 with a head that expires at once, while the quad holds no discard credit
  task automatic expire_all_queues();
    set_tb_div(0);
    for (int p = 0; p < 4; p++)
      set_ttl(0, p, 2);
    for (int n = 0; n < 16; n++)
      send_header(0, survivor_header(0, n));
    wait_headers(200);
    wait_cycles(100);
    if (quads[0].queued_count() != 16)
      model_error($sformatf("slot reset: %0d of 16 heads queued", quads[0].queued_count()));
  endtask

  // Reset the core and wait for the command credits
  task automatic survivor_reset();
    core_reset_pulse(6);
    wait_cycles(4);
    wait_credits();
  endtask

  // A route miss with no discard credit must wait for one, whatever the reset before it cut short
  task automatic check_no_spare_credit(input int round);
    int count;
    int waited;
    count = discard_seen[0][1];
    send_header(0, header_for(0, 3, 3, {8'd6, 8'(round)}));
    wait_headers(200);
    wait_cycles(80);
    if (discard_seen[0][1] != count)
      model_error($sformatf("slot reset round %0d: route miss reported without a discard credit", round));
    set_discard_auto(0, 1);
    waited = 0;
    while (discard_seen[0][1] == count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (discard_seen[0][1] != count + 1)
      model_error($sformatf("slot reset round %0d: route miss not reported after a credit", round));
  endtask

  task automatic test_survivors();
    longint granted;
    int report_delay;
    power_up_reset();
    write_l0(0, {2'd1, 9'($urandom), 4'd1});
    write_l0(6, {2'd0, 9'($urandom), 4'($urandom)});

    // Table writes after idle times
    $display("[%0d] survivors: table writes after idle times", cycle);
    check_idle_table_writes();

    // Time one purge from its credit to its report
    $display("[%0d] survivors: purge from a single credit", cycle);
    set_discard_auto(0, 0);
    survivor_reset();
    expire_all_queues();
    #1;
    discard_grants[0] = 1;
    granted = cycle;
    while (dsc_valid[0] !== 1'b1 && cycle - granted < 200)
      @(posedge clk);
    report_delay = int'(cycle - granted);
    if (report_delay >= 200)
      model_error("slot reset: no purge after a discard credit");
    $display("[%0d] survivors: purge reported %0d cycles after its credit", cycle, report_delay);

    // Reset the core at each cycle of the purge's decision and slot, then require a route miss to wait
    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      set_discard_auto(0, 0);
      survivor_reset();
      expire_all_queues();
      #1;
      discard_grants[0] = 1;
      wait_cycles(report_delay - 10 + round);
      survivor_reset();
      check_no_spare_credit(round);
    end
    $display("[%0d] survivors: %0d core resets across a purge", cycle, SLOT_ROUNDS);
    drain_and_check();
  endtask
