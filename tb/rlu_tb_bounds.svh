// Bounds on purge and status-event delays

  // Purge bound: cycles from a head that is certainly due to its purge report, and the further cycles for
  // each purge that the quad reports meanwhile. Each header accepted meanwhile adds a cycle, in which its
  // timestamp write holds the scanner off, and so does each done report, which can keep the free list's
  // FIFO too full for a purge to start
  int purge_first = 100;
  int purge_next = 32;

  // Status-event bound of the interface
  int status_bound = 20;

  // Purge watch, one head per queue
  packet_record purge_watch[4][16];
  int purge_elapsed[4][16];
  int purge_base[4][16];
  int purge_headers[4][16];
  longint done_reports[4];
  int purge_worst = 0;
  int purge_worst_next = 0;
  int purge_checked = 0;

  // Status watch: cycles for which the last event has disagreed with the model
  longint model_empty_since[4][16];
  longint model_full_since[4][16];
  bit status_failed[4][16];
  bit status_seen[4][16];
  longint status_changed[4][16];
  longint enqueued_serial[4];
  longint blocking_serial[4];
  longint stall_cleared[4];
  bit stalled[4];
  longint frontier_seen[4][$];
  longint frontier_cycle[4][$];
  int status_worst = 0;

  // Tick of each recent cycle
  longint tick_ring[4096];

  function automatic void clear_bound_state();
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < 16; n++) begin
        purge_watch[q][n] = null;
        model_empty_since[q][n] = -1;
        model_full_since[q][n] = -1;
        status_failed[q][n] = 0;
        status_seen[q][n] = 0;
        status_changed[q][n] = -1;
      end
      enqueued_serial[q] = -1;
      blocking_serial[q] = -1;
      stall_cleared[q] = -1;
      stalled[q] = 0;
      done_reports[q] = 0;
      frontier_seen[q].delete();
      frontier_cycle[q].delete();
    end
  endfunction

  // Follow each head from the cycle at which it is certainly due, and fail when the quad leaves it longer
  // than the bound. Cycles without a discard credit, or with a head that the scanner inspects on every
  // visit, do not count
  function automatic void check_purge_bound(int q);
    packet_record head;
    bit counting;
    int allowed;
    if (deq_done_valid[q])
      done_reports[q]++;
    counting = discard_outstanding[q] > 0 && !quads[q].inspection_hog(tick, cycle);
    for (int n = 0; n < 16; n++) begin
      head = quads[q].stopped[n] ? null : quads[q].design_head(n, cycle);
      if (head != null && head.answered_tick < 0 && head.answered >= 0)
        head.answered_tick = cycle - head.answered < 4096 ? tick_ring[head.answered % 4096] : tick;
      if (head != null && (!certainly_queued(q, head) || !quads[q].purge_due(head, tick)))
        head = null;
      if (purge_watch[q][n] != null && purge_watch[q][n] != head) begin
        purge_checked++;
        if (purge_elapsed[q][n] > purge_worst)
          purge_worst = purge_elapsed[q][n];
      end
      if (head == null) begin
        purge_watch[q][n] = null;
        continue;
      end
      if (purge_watch[q][n] != head) begin
        purge_watch[q][n] = head;
        purge_elapsed[q][n] = 0;
        purge_base[q][n] = quads[q].purged_count;
        purge_headers[q][n] = quads[q].next_serial + done_reports[q];
      end
      if (counting)
        purge_elapsed[q][n]++;
      allowed = purge_next * (quads[q].purged_count - purge_base[q][n]) + quads[q].next_serial +
                done_reports[q] - purge_headers[q][n];
      if (purge_elapsed[q][n] - allowed > purge_worst_next)
        purge_worst_next = purge_elapsed[q][n] - allowed;
      allowed += purge_first;
      if (purge_elapsed[q][n] == allowed + 1)
        model_error($sformatf("quad %0d queue %0d: %s due for its purge since %0d counted cycles, bound %0d (%0d purges meanwhile)",
                              q, n, head.describe(), purge_elapsed[q][n], allowed,
                              quads[q].purged_count - purge_base[q][n]));
    end
  endfunction

  // Follow the evidence that packets are queued. The quad enqueues in acceptance order, so a packet is
  // queued once a packet accepted after it has been dequeued or purged. A route discard may pass an enqueue
  // that waits for the write buffer, so its evidence counts a few cycles late. A route discard that waits
  // for a credit holds every later enqueue, so the settling time runs again after a long wait
  function automatic void follow_enqueues(int q);
    longint frontier;
    longint oldest;
    longint oldest_accepted;
    packet_record record;
    frontier = -1;
    for (int n = 0; n < 16; n++)
      if (quads[q].queue_frontier[n] > frontier)
        frontier = quads[q].queue_frontier[n];
    if (frontier > (frontier_seen[q].size() > 0 ? frontier_seen[q][$] : enqueued_serial[q])) begin
      frontier_seen[q].push_back(frontier);
      frontier_cycle[q].push_back(cycle);
    end
    while (frontier_cycle[q].size() > 0 && frontier_cycle[q][0] + 8 <= cycle) begin
      enqueued_serial[q] = frontier_seen[q].pop_front();
      void'(frontier_cycle[q].pop_front());
    end

    // Look for the oldest route discard every eighth cycle only, which delays the certainty of later
    // packets and never hastens it
    if (cycle % 8 != 0)
      return;

    oldest = NEVER;
    oldest_accepted = NEVER;
    for (int n = 0; n < 16; n++)
      for (int i = 0; i < quads[q].queue[n].size(); i++) begin
        record = quads[q].queue[n][i];
        if (record.serial >= oldest)
          break;
        if (quads[q].enqueues(record, cycle) != 1) begin
          oldest = record.serial;
          oldest_accepted = record.accepted;
          break;
        end
      end
    if (stalled[q] && oldest != blocking_serial[q]) begin
      stalled[q] = 0;
      stall_cleared[q] = cycle;
    end
    blocking_serial[q] = oldest;
    if (oldest != NEVER && cycle - oldest_accepted > 60)
      stalled[q] = 1;
  endfunction

  // The design certainly holds the packet in its queue
  function automatic bit certainly_queued(int q, packet_record record);
    if (record.desc < 0)
      return 0;
    if (record.serial >= enqueued_serial[q] &&
        (record.answered + ENQUEUE_SETTLE > cycle || record.serial >= blocking_serial[q] ||
         stall_cleared[q] + ENQUEUE_SETTLE > cycle))
      return 0;
    return quads[q].enqueues(record, cycle) == 1;
  endfunction

  // The queue certainly holds a packet in the design
  function automatic bit certainly_full(int q, int n);
    if (quads[q].stopped[n])
      return 1;
    for (int i = 0; i < quads[q].queue[n].size(); i++)
      if (certainly_queued(q, quads[q].queue[n][i]))
        return 1;
    return 0;
  endfunction

  // The last status event of each queue must agree with the model within the bound, both ways. A
  // disagreement starts at the later of the model's change and the event
  function automatic void check_status_bound(int q);
    bit empty;
    bit full;
    longint start;
    follow_enqueues(q);
    for (int n = 0; n < 16; n++) begin
      if (status_flag[q][n] != status_seen[q][n]) begin
        status_seen[q][n] = status_flag[q][n];
        status_changed[q][n] = cycle;
      end
      empty = quads[q].queue[n].size() == 0 && !quads[q].stopped[n];
      full = certainly_full(q, n);
      if (!empty)
        model_empty_since[q][n] = -1;
      else if (model_empty_since[q][n] < 0)
        model_empty_since[q][n] = cycle;
      if (!full)
        model_full_since[q][n] = -1;
      else if (model_full_since[q][n] < 0)
        model_full_since[q][n] = cycle;
      if (empty && status_flag[q][n])
        start = model_empty_since[q][n];
      else if (full && !status_flag[q][n])
        start = model_full_since[q][n];
      else
        start = -1;
      if (start >= 0 && status_changed[q][n] > start)
        start = status_changed[q][n];
      if (start < 0) begin
        status_failed[q][n] = 0;
      end else if (cycle - start > status_bound) begin
        if (!status_failed[q][n])
          model_error($sformatf("quad %0d queue %0d: %s since cycle %0d, last status event says %s", q, n,
                                empty ? "empty" : "holds a packet", start, empty ? "non-empty" : "empty"));
        status_failed[q][n] = 1;
      end else if (cycle - start > status_worst) begin
        status_worst = cycle - start;
      end
    end
  endfunction

  // Check both bounds between the edges, once the model has taken each edge's events
  always @(negedge clk) begin
    if (!checking || !core_active) begin
      clear_bound_state();
    end else begin
      tick_ring[cycle % 4096] = tick;
      for (int q = 0; q < 4; q++) begin
        check_status_bound(q);
        check_purge_bound(q);
      end
    end
  end

  // Bounds may be tightened by hand to see the checks fail
  initial begin
    void'($value$plusargs("purge_first=%d", purge_first));
    void'($value$plusargs("purge_next=%d", purge_next));
    void'($value$plusargs("status_bound=%d", status_bound));
  end

  function automatic void report_bounds();
    $display("[%0d] bounds: %0d purge waits followed, longest %0d cycles; at most %0d cycles beyond the allowance for purges, headers and done reports (bound %0d, %0d a purge)",
             cycle, purge_checked, purge_worst, purge_worst_next, purge_first, purge_next);
    $display("[%0d] bounds: last status event at most %0d cycles behind the model (bound %0d)", cycle, status_worst,
             status_bound);
  endfunction
