// Core resets against work in flight

  localparam int SLOT_ROUNDS = 8;

  // Header of a purgeable type for one queue, hitting level-0 entry 0
  function automatic bit [39:0] aging_header(int q, int n);
    bit [39:0] header;
    header = make_header(2'(n / 4), 2'(n % 4), 4'h5, hit_id(n), 7'($urandom), 8'(tag_counter[q]));
    tag_counter[q]++;
    return header;
  endfunction

  // Pull the core reset pin, and offer a dequeue command on every quad in the cycle before the reset takes
  // effect. The scheduler still holds its credits then, and the interface has the command lost
  task automatic core_reset_with_commands(input int low_cycles);
    #1;
    rst_n = 0;
    @(posedge clk);
    #1;
    for (int q = 0; q < 4; q++) begin
      if (command_credits[q] > 0) begin
        command_credits[q]--;
        deq_cmd_valid[q] = 1;
        deq_cmd_queue[q] = 4'(5 + q);
      end
    end
    wait_cycles(low_cycles - 1);
    #1;
    rst_n = 1;
    wait_cycles(4);
    wait_credits();
  endtask

  // Fill all 16 queues of quad 0 with a head that expires at once, while the quad holds no discard credit
  task automatic expire_all_queues();
    set_tb_div(0);
    for (int p = 0; p < 4; p++)
      set_ttl(0, p, 2);
    for (int n = 0; n < 16; n++)
      send_header(0, aging_header(0, n));
    wait_headers(200);
    wait_cycles(100);
    if (quads[0].queued_count() != 16)
      model_error($sformatf("slot reset: %0d of 16 heads queued", quads[0].queued_count()));
  endtask

  // A route miss with no discard credit must wait for one, whatever the reset before it cut short
  task automatic check_no_spare_credit(input int round);
    int count;
    count = discard_seen[0][1];
    send_header(0, header_for(0, 3, 3, {8'd6, 8'(round)}));
    wait_headers(200);
    wait_cycles(80);
    if (discard_seen[0][1] != count)
      model_error($sformatf("slot reset round %0d: route miss reported without a discard credit", round));
    set_discard_auto(0, 1);
    wait_quiet(400, "route miss after the slot reset");
    if (discard_seen[0][1] != count + 1)
      model_error($sformatf("slot reset round %0d: route miss not reported after a credit", round));
  endtask

  task automatic test_survivors();
    longint granted;
    int report_delay;
    power_up_reset();
    write_l0(0, {2'd1, 9'($urandom), 4'd1});
    write_l0(6, {2'd0, 9'($urandom), 4'($urandom)});

    // Dequeue commands in the cycle in which the core reset takes effect, which must get no response
    $display("[%0d] survivors: commands into the core reset", cycle);
    set_discard_auto(0, 0);
    core_reset_with_commands(6);
    wait_cycles(40);

    // Time one purge from its credit to its report, with every queue expired so that the scanner
    // inspects at once
    $display("[%0d] survivors: purge from a single credit", cycle);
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

    // Reset the core at each cycle of the purge's decision and slot. The reset frees the held credit
    for (int round = 0; round < SLOT_ROUNDS; round++) begin
      set_discard_auto(0, 0);
      core_reset_with_commands(6);
      expire_all_queues();
      #1;
      discard_grants[0] = 1;
      wait_cycles(report_delay - 8 + round);
      core_reset_with_commands(6);
      check_no_spare_credit(round);
    end
    $display("[%0d] survivors: %0d resets across a purge", cycle, SLOT_ROUNDS);
    drain_and_check();
  endtask
