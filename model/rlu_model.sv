// Route lookup reference model

package rlu_model_pkg;

  localparam int NUM_QUADS = 4;
  localparam int NUM_QUEUES = 16;
  localparam int NUM_DESC = 512;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Cycles from a header's acceptance to its enqueue, and from its header response to its enqueue. The
  // design gives no upper bound, so a packet is taken as queued once ENQUEUE_SETTLE has passed since its
  // response, about four times the longest delay from acceptance seen in the runs (53)
  localparam int ENQUEUE_MIN = 8;
  localparam int ENQUEUE_SETTLE = 200;

  // Cycles from a removal's head read to its response or discard report
  localparam int REMOVAL_READ = 4;

  // Route outcome kinds, as seen at the discard and dequeue ports
  localparam int REASON_AGED = 0;
  localparam int REASON_MISS = 1;
  localparam int REASON_TABLE = 2;
  localparam int REASON_STAMP = 3;
  localparam int REASON_STOPPED = 4;

  // Table error sources in TBL_ERR
  localparam int SOURCE_COPY0 = 0;
  localparam int SOURCE_COPY1 = 1;
  localparam int SOURCE_LEVEL1 = 2;

  int error_count = 0;

  function automatic void model_error(string text);
    error_count++;
    $display("ERROR %0t: %s", $time, text);
    $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  // Build a header with correct parity
  function automatic bit [39:0] make_header(bit [1:0] port, bit [1:0] priority_level, bit [3:0] kind,
                                            bit [15:0] destination, bit [6:0] length, bit [7:0] tag);
    bit [39:0] header;
    header = {port, priority_level, kind, destination, length, 1'b0, tag};
    header[8] = ^header;
    return header;
  endfunction

  // Route outcome set of one lookup
  class route_outcome;
    bit [15:0] port_mask;
    bit miss_allowed;
    bit error_allowed;
    bit unprogrammed;
    function void add_error(int source, int index);
      error_allowed = 1;
    endfunction

    function string describe();
      return $sformatf("ports %04h miss %0d error %0d", port_mask, miss_allowed, error_allowed);
    endfunction
  endclass

  // One stored version of a table word
  typedef struct {
    bit [14:0] entry;
    bit bad0;
    bit bad1;
    longint first_cycle;
    longint last_cycle;
  } table_version_t;

  localparam int HISTORY = 16;

  // Route tables: two level-0 copies and the level-1 window
  class route_model;
    bit [14:0] l0_entry[256];
    bit l0_bad[2][256];
    bit l0_known[256];
    table_version_t l0_history[256][$];

    bit [14:0] l1_entry[1024];
    bit l1_bad[1024];
    bit l1_known[1024];
    table_version_t l1_history[1024][$];

    bit inject[3];
    int write_count;

    function new();
      for (int i = 0; i < 256; i++) begin
        l0_entry[i] = 0;
        l0_bad[0][i] = 0;
        l0_bad[1][i] = 0;
        l0_known[i] = 0;
      end
      for (int j = 0; j < 1024; j++) begin
        l1_entry[j] = 0;
        l1_bad[j] = 0;
        l1_known[j] = 0;
      end
      for (int c = 0; c < 3; c++)
        inject[c] = 0;
    endfunction

    // Open a new version when a write starts, and close the previous one when it is answered
    function void begin_l0_write(int index, bit [14:0] entry, longint cycle);
      int last;
      write_count++;
      l0_entry[index] = entry;
      l0_known[index] = 1;
      for (int c = 0; c < 2; c++) begin
        l0_bad[c][index] = inject[c];
        inject[c] = 0;
      end
      last = l0_history[index].size() - 1;
      if (last >= 0)
        l0_history[index][last].last_cycle = NEVER;
      l0_history[index].push_back('{entry: entry, bad0: l0_bad[0][index], bad1: l0_bad[1][index],
                                    first_cycle: cycle, last_cycle: NEVER});
      if (l0_history[index].size() > HISTORY)
        void'(l0_history[index].pop_front());
    endfunction

    function void end_l0_write(int index, longint cycle);
      int last;
      last = l0_history[index].size() - 2;
      if (last >= 0)
        l0_history[index][last].last_cycle = cycle;
    endfunction

    function void begin_l1_write(int index, bit [14:0] entry, longint cycle);
      int last;
      write_count++;
      l1_entry[index] = entry;
      l1_known[index] = 1;
      l1_bad[index] = inject[2];
      inject[2] = 0;
      last = l1_history[index].size() - 1;
      if (last >= 0)
        l1_history[index][last].last_cycle = NEVER;
      l1_history[index].push_back('{entry: entry, bad0: l1_bad[index], bad1: 1'b0, first_cycle: cycle,
                                    last_cycle: NEVER});
      if (l1_history[index].size() > HISTORY)
        void'(l1_history[index].pop_front());
    endfunction

    function void end_l1_write(int index, longint cycle);
      int last;
      last = l1_history[index].size() - 2;
      if (last >= 0)
        l1_history[index][last].last_cycle = cycle;
    endfunction

    // Every entry written, the last write of each clean in both level-0 copies
    function bit all_written();
      for (int i = 0; i < 256; i++)
        if (!l0_known[i] || l0_bad[0][i] || l0_bad[1][i])
          return 0;
      for (int j = 0; j < 1024; j++)
        if (!l1_known[j] || l1_bad[j])
          return 0;
      return 1;
    endfunction

    // Read-back value of L0[i]
    function bit [31:0] l0_readback(int index);
      bit [15:0] copy0;
      bit [15:0] copy1;
      copy0 = {l0_bad[0][index], l0_entry[index]};
      copy1 = {l0_bad[1][index], l0_entry[index]};
      return {copy1, copy0};
    endfunction

    function bit [31:0] l1_readback(int index);
      return {16'd0, l1_bad[index], l1_entry[index]};
    endfunction

    // A version that a lookup started between acceptance and the outcome may have read
    function bit visible(table_version_t version, longint accepted, longint observed);
      return version.last_cycle >= accepted && version.first_cycle <= observed;
    endfunction

    // Add the outcomes of every visible level-1 version
    function void add_level1(route_outcome outcome, int index, longint accepted, longint observed);
      bit any;
      any = 0;
      for (int v = 0; v < l1_history[index].size(); v++) begin
        if (!visible(l1_history[index][v], accepted, observed))
          continue;
        any = 1;
        if (l1_history[index][v].bad0)
          outcome.add_error(SOURCE_LEVEL1, index);
        else if (!l1_history[index][v].entry[14])
          outcome.miss_allowed = 1;
        else
          outcome.port_mask[l1_history[index][v].entry[3:0]] = 1;
      end
      if (!any)
        outcome.unprogrammed = 1;
    endfunction

    // Stored versions on the path of a lookup, for messages
    function string history_text(bit [15:0] id);
      string text;
      int index;
      text = $sformatf("L0[%0d]:", id[15:8]);
      for (int v = 0; v < l0_history[id[15:8]].size(); v++)
        text = {text, $sformatf(" %04h bad %0d%0d cycles %0d to %0d;", l0_history[id[15:8]][v].entry,
                                l0_history[id[15:8]][v].bad0, l0_history[id[15:8]][v].bad1,
                                l0_history[id[15:8]][v].first_cycle, l0_history[id[15:8]][v].last_cycle)};
      if (l0_entry[id[15:8]][14:13] == 2) begin
        index = 256 * l0_entry[id[15:8]][1:0] + id[7:0];
        text = {text, $sformatf(" L1[%0d]:", index)};
        for (int v = 0; v < l1_history[index].size(); v++)
          text = {text, $sformatf(" %04h bad %0d cycles %0d to %0d;", l1_history[index][v].entry,
                                  l1_history[index][v].bad0, l1_history[index][v].first_cycle,
                                  l1_history[index][v].last_cycle)};
      end
      return text;
    endfunction

    // Every outcome a lookup of id accepted at a cycle may have
    function route_outcome lookup(bit [15:0] id, longint accepted, longint observed);
      route_outcome outcome;
      table_version_t version;
      int index;
      bit any;
      outcome = new();
      index = id[15:8];
      any = 0;
      for (int v = 0; v < l0_history[index].size(); v++) begin
        version = l0_history[index][v];
        if (!visible(version, accepted, observed))
          continue;
        any = 1;
        for (int c = 0; c < 2; c++) begin
          if (c == 0 ? version.bad0 : version.bad1) begin
            outcome.add_error(c, index);
            continue;
          end
          case (version.entry[14:13])
            2'd1: outcome.port_mask[version.entry[3:0]] = 1;
            2'd2: add_level1(outcome, 256 * version.entry[1:0] + id[7:0], accepted, observed);
            default: outcome.miss_allowed = 1;
          endcase
        end
      end
      if (!any)
        outcome.unprogrammed = 1;
      return outcome;
    endfunction
  endclass

  // One accepted header
  class packet_record;
    int serial;
    int quad;
    bit [39:0] header;
    bit [1:0] port;
    bit [1:0] priority_level;
    bit [3:0] kind;
    bit [15:0] destination;
    bit [6:0] length;
    bit [7:0] tag;
    int desc;
    longint accepted;
    longint arrival;
    bit stamp_bad;
    int link_error;
    int route_enqueues;
    int route_writes;
    longint answered;
    longint answered_tick;

    function new(int quad_index, int number, bit [39:0] data, longint cycle, longint tick);
      quad = quad_index;
      serial = number;
      header = data;
      port = data[39:38];
      priority_level = data[37:36];
      kind = data[35:32];
      destination = data[31:16];
      length = data[15:9];
      tag = data[7:0];
      desc = -1;
      route_enqueues = -2;
      answered = -1;
      answered_tick = -1;
      accepted = cycle;
      arrival = tick;
    endfunction

    function int queue_number();
      return 4 * port + priority_level;
    endfunction

    // Link word read back corrected
    function bit corrected();
      return link_error == 1;
    endfunction

    function string describe();
      return $sformatf("quad %0d seq %0d queue %0d id %04h desc %0d tag %02h", quad, serial,
                       queue_number(), destination, desc, tag);
    endfunction
  endclass

  // Descriptor ownership as the bench sees it
  localparam int OWN_FREE = 0;
  localparam int OWN_HEADER = 1;
  localparam int OWN_FLIGHT = 2;
  localparam int OWN_STOPPED = 3;

  // One partition: queues, descriptors, counters
  class quad_model;
    int index;
    route_model routes;
    packet_record queue[NUM_QUEUES][$];
    packet_record awaiting_response[$];
    packet_record expected_discard[$];
    packet_record owner_record[NUM_DESC];
    int owner[NUM_DESC];
    longint queue_frontier[NUM_QUEUES];
    bit stopped[NUM_QUEUES];
    longint stop_seen[NUM_QUEUES];
    longint stop_visible[NUM_QUEUES];
    int stopped_count;
    bit free_stopped;
    int next_serial;
    int free_count;
    longint recent_free[$];
    int ttl[4];
    int tolerance;

    int accepted_count;
    int refused_count;
    int dequeued_count;
    int purged_count;
    int corrected_count;
    int stamp_error_count;
    int route_discard_count;
    int empty_count;
    int table_error_count;
    int stopped_discard_count;
    int link_race_count;
    int link_clean_count;
    int link_flipped_count;
    int corrected_purge_count;

    function new(int quad_index, route_model table_model);
      index = quad_index;
      routes = table_model;
      next_serial = 0;
      tolerance = 3;
      reset();
    endfunction

    // Return to the state after a core reset
    function void reset();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue[q].delete();
        queue_frontier[q] = -1;
        stopped[q] = 0;
        stop_seen[q] = -1;
        stop_visible[q] = -1;
      end
      awaiting_response.delete();
      expected_discard.delete();
      recent_free.delete();
      for (int d = 0; d < NUM_DESC; d++) begin
        owner[d] = OWN_FREE;
        owner_record[d] = null;
      end
      for (int p = 0; p < 4; p++)
        ttl[p] = 14'h3fff;
      stopped_count = 0;
      free_stopped = 0;
      free_count = NUM_DESC;
      accepted_count = 0;
      refused_count = 0;
      dequeued_count = 0;
      purged_count = 0;
      corrected_count = 0;
      stamp_error_count = 0;
      route_discard_count = 0;
      empty_count = 0;
      table_error_count = 0;
      stopped_discard_count = 0;
      link_race_count = 0;
      link_clean_count = 0;
      link_flipped_count = 0;
      corrected_purge_count = 0;
    endfunction

    // Headers accepted at the input handshake
    function packet_record accept_header(bit [39:0] data, longint cycle, longint tick);
      packet_record record;
      record = new(index, next_serial, data, cycle, tick);
      next_serial++;
      awaiting_response.push_back(record);
      if (^data == 1'b0)
        queue[record.queue_number()].push_back(record);
      return record;
    endfunction

    // Claim a descriptor for a record
    function void bind_desc(packet_record record, int desc, string where);
      if (record.desc == desc)
        return;
      if (record.desc >= 0) begin
        model_error($sformatf("quad %0d %s: descriptor %0d, expected %0d for %s", index, where, desc,
                              record.desc, record.describe()));
        return;
      end
      if (owner[desc] != OWN_FREE)
        model_error($sformatf("quad %0d %s: descriptor %0d handed out while owned (state %0d)", index,
                              where, desc, owner[desc]));
      record.desc = desc;
      owner[desc] = OWN_HEADER;
      owner_record[desc] = record;
      free_count--;
    endfunction

    // Release a descriptor in the bench's view
    function void release_desc(int desc, longint cycle);
      if (owner[desc] == OWN_FREE) begin
        model_error($sformatf("quad %0d: descriptor %0d released twice", index, desc));
        return;
      end
      if (owner[desc] == OWN_STOPPED)
        stopped_count--;
      owner[desc] = OWN_FREE;
      owner_record[desc] = null;
      free_count++;
      recent_free.push_back(cycle);
    endfunction

    // Frees within the last window still travel to the free list
    function int recent_frees(longint cycle, int window);
      while (recent_free.size() > 0 && recent_free[0] < cycle - window)
        void'(recent_free.pop_front());
      return recent_free.size();
    endfunction

    function void remove_from_queue(packet_record record);
      int q;
      q = record.queue_number();
      for (int i = 0; i < queue[q].size(); i++) begin
        if (queue[q][i] == record) begin
          queue[q].delete(i);
          return;
        end
      end
    endfunction

    // Header response
    function void header_response(bit [19:0] data, longint cycle);
      packet_record record;
      if (awaiting_response.size() == 0) begin
        model_error($sformatf("quad %0d: header response %05h without a header", index, data));
        return;
      end
      record = awaiting_response.pop_front();
      if (data[18:17] != record.port || data[7:0] != record.tag)
        model_error($sformatf("quad %0d: header response %05h, expected port %0d tag %02h", index, data,
                              record.port, record.tag));
      if (^record.header == 1'b1) begin
        if (data[19] != 0 || data[16:8] != 9'd1)
          model_error($sformatf("quad %0d: header with a parity error answered %05h, expected refusal 1",
                                index, data));
        refused_count++;
        return;
      end
      if (data[19] == 0) begin
        if (data[16:8] != 9'd0)
          model_error($sformatf("quad %0d: refusal %05h, expected reason 0 with zero bits", index, data));
        else if (record.desc >= 0)
          model_error($sformatf("quad %0d: refused %s after it was seen at the east ports", index,
                                record.describe()));
        else if (!free_stopped && free_count - recent_frees(record.accepted, 48) > 0)
          model_error($sformatf("quad %0d: refused for no descriptor with %0d free (tag %02h)", index,
                                free_count, record.tag));
        remove_from_queue(record);
        refused_count++;
        return;
      end
      bind_desc(record, data[16:8], "header response");
      record.answered = cycle;
      accepted_count++;

      // Hold a packet for a stopped queue behind its bad entry until a stopped-queue discard frees it
      if (stopped[record.queue_number()] && find_in_queue(record.queue_number(), record.desc) >= 0) begin
        owner[record.desc] = OWN_STOPPED;
        stopped_count++;
      end
    endfunction

    // Whether a record's lookup enqueues it: 1 yes, 0 no, -1 when the table allows either. The answer
    // holds until the next table write, and for good once the lookup has certainly been made
    function int enqueues(packet_record record, longint cycle);
      route_outcome outcome;
      if (record.route_enqueues > -2 && (record.route_writes < 0 || record.route_writes == routes.write_count))
        return record.route_enqueues;
      if (record.answered >= 0 && cycle > record.answered + ENQUEUE_SETTLE)
        cycle = record.answered + ENQUEUE_SETTLE;
      outcome = routes.lookup(record.destination, record.accepted, cycle);
      if (outcome.port_mask == 0)
        record.route_enqueues = 0;
      else if (outcome.miss_allowed || outcome.error_allowed)
        record.route_enqueues = -1;
      else
        record.route_enqueues = 1;
      record.route_writes = record.answered >= 0 && cycle == record.answered + ENQUEUE_SETTLE ? -1 : routes.write_count;
      return record.route_enqueues;
    endfunction

    // State of an injected link word when a removal reads it: the enqueue of the next packet of its queue
    // rewrites it clean from the tail's register copy. Returns 1 clean, 0 still flipped, -1 when that
    // enqueue may fall on either side of the read
    function int link_word_clean(int q, int position, longint read_cycle);
      packet_record follower;
      int outcome;
      for (int i = position + 1; i < queue[q].size(); i++) begin
        follower = queue[q][i];
        outcome = enqueues(follower, read_cycle);
        if (outcome == 0)
          continue;
        if (follower.accepted + ENQUEUE_MIN > read_cycle)
          return 0;
        if (outcome < 0 || follower.answered < 0 || follower.answered + ENQUEUE_SETTLE > read_cycle)
          return -1;
        return 1;
      end
      return 0;
    endfunction

    // Settle an injected record before a removal is checked. A race is counted, and the observed status
    // decides it
    function void settle_link_word(int q, int position, longint read_cycle, int status);
      int clean;
      packet_record record;
      record = queue[q][position];
      if (record.link_error == 0)
        return;
      clean = link_word_clean(q, position, read_cycle);
      if (clean < 0) begin
        link_race_count++;
        $display("quad %0d: %s removed while the packet behind it was enqueued", index, record.describe());
        clean = status == 0;
      end
      if (clean > 0) begin
        record.link_error = 0;
        link_clean_count++;
      end else begin
        link_flipped_count++;
      end
    endfunction

    // Head that the design holds: the first record that enqueues, or null while a route outcome is open
    function packet_record design_head(int q, longint cycle);
      packet_record record;
      int outcome;
      for (int i = 0; i < queue[q].size(); i++) begin
        record = queue[q][i];
        outcome = enqueues(record, cycle);
        if (outcome == 0)
          continue;
        if (outcome < 0 || record.desc < 0)
          return null;
        return record;
      end
      return null;
    endfunction

    // Certainly past its time-to-live. The timestamp is written before the header response leaves, so the
    // time of the response bounds it, and a tick is allowed for the time copy
    function bit certainly_aged(packet_record record, longint tick);
      return record.answered_tick >= 0 && tick - record.answered_tick > ttl[record.priority_level] + 1;
    endfunction

    // A queued head that aging must purge: certainly expired, with an entry that permits the purge
    function bit purge_due(packet_record record, longint tick);
      if (record.link_error == 2)
        return 0;
      return record.stamp_bad || certainly_aged(record, tick);
    endfunction

    // A head with an uncorrectable entry that the scanner may have marked. It is inspected again on every
    // visit, and the queues visited just after it may find that inspection in progress every time
    function bit inspection_hog(longint tick, longint cycle);
      packet_record head;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (stopped[q])
          continue;
        head = design_head(q, cycle);
        if (head != null && head.link_error == 2 &&
            (head.stamp_bad || tick - head.arrival > ttl[head.priority_level] - tolerance))
          return 1;
      end
      return 0;
    endfunction

    // Purge is legal for a head whose age passed its time-to-live
    function bit expirable(packet_record record, longint tick);
      if (record.stamp_bad)
        return 1;
      if (record.link_error == 2)
        return 0;
      return tick - record.arrival > ttl[record.priority_level] - tolerance;
    endfunction

    // Skip records ahead of the one a dequeue or purge took
    function void skip_ahead(int q, int position, longint tick, longint cycle, string where);
      packet_record record;
      route_outcome outcome;
      for (int i = 0; i < position; i++) begin
        record = queue[q].pop_front();
        outcome = routes.lookup(record.destination, record.accepted, cycle);
        if (!(outcome.miss_allowed || outcome.error_allowed || expirable(record, tick)))
          model_error($sformatf("quad %0d %s: passed %s, which can neither be discarded nor purged", index,
                                where, record.describe()));
        expected_discard.push_back(record);
      end
    endfunction

    // Position of a record in its queue by descriptor
    function int find_in_queue(int q, int desc);
      for (int i = 0; i < queue[q].size(); i++) begin
        if (queue[q][i].desc == desc)
          return i;
      end
      return -1;
    endfunction

    // Dequeue response against the queue of its command
    function void dequeue_response(int q, bit [27:0] data, longint issue_frontier, longint issued,
                                   int settle, longint tick, longint cycle);
      int status;
      int desc;
      int position;
      packet_record record;
      route_outcome outcome;
      status = data[27:26];
      desc = data[8:0];
      if (status == 1 || status == 3) begin
        if (data[25:0] != 26'd0)
          model_error($sformatf("quad %0d queue %0d: status %0d with nonzero fields %07h", index, q, status,
                                data));
      end
      if (status == 3) begin
        // Note the stop, which the commit that started this response made visible
        if (!stopped[q]) begin
          stop_seen[q] = cycle;
          stop_visible[q] = cycle;
        end
        if (!stopped[q]) begin
          if (queue[q].size() > 0)
            settle_link_word(q, 0, cycle - REMOVAL_READ, status);
          if (queue[q].size() > 0 && queue[q][0].link_error == 2)
            stop_queue(q);
          else
            model_error($sformatf("quad %0d queue %0d: status 3 from a queue that is not stopped", index, q));
        end
        return;
      end
      if (stopped[q]) begin
        model_error($sformatf("quad %0d queue %0d: status %0d from a stopped queue", index, q, status));
        return;
      end
      if (status == 1) begin
        empty_count++;
        for (int i = 0; i < queue[q].size(); i++) begin
          record = queue[q][i];
          if (!(record.serial < issue_frontier ||
                (settle > 0 && record.desc >= 0 && record.accepted + settle < issued)))
            continue;
          if (record.link_error == 2) begin
            model_error($sformatf("quad %0d queue %0d: empty response while a stopping head is queued", index, q));
            break;
          end
          outcome = routes.lookup(record.destination, record.accepted, cycle);
          if (!outcome.miss_allowed && !outcome.error_allowed && !expirable(record, tick)) begin
            model_error($sformatf("quad %0d queue %0d: empty response while %s is queued", index, q,
                                  record.describe()));
            break;
          end
          expected_discard.push_back(record);
          queue[q].delete(i);
          i--;
        end
        return;
      end
      position = find_in_queue(q, desc);
      if (position < 0) begin
        model_error($sformatf("quad %0d queue %0d: dequeued descriptor %0d is not in the queue", index, q,
                              desc));
        return;
      end
      settle_link_word(q, position, cycle - REMOVAL_READ, status);
      skip_ahead(q, position, tick, cycle, "dequeue");
      record = queue[q].pop_front();
      queue_frontier[q] = record.serial;
      outcome = routes.lookup(record.destination, record.accepted, cycle);
      if (record.link_error == 2)
        model_error($sformatf("quad %0d queue %0d: uncorrectable entry dequeued with status %0d", index, q,
                              status));
      if (status != (record.corrected() ? 2 : 0))
        model_error($sformatf("quad %0d queue %0d: status %0d for %s, expected %0d", index, q, status,
                              record.describe(), record.corrected() ? 2 : 0));
      if (status == 2)
        corrected_count++;
      if (data[25:22] != record.kind || data[21:20] != record.priority_level || data[15:9] != record.length)
        model_error($sformatf("quad %0d queue %0d: response %07h, expected type %0h priority %0d length %0d",
                              index, q, data, record.kind, record.priority_level, record.length));
      if (!outcome.port_mask[data[19:16]])
        model_error($sformatf("quad %0d queue %0d: port %0d for %s accepted at %0d, allowed %s (%s)", index, q,
                              data[19:16], record.describe(), record.accepted, outcome.describe(),
                              routes.history_text(record.destination)));
      if (outcome.unprogrammed)
        model_error($sformatf("quad %0d: %s reached an unprogrammed table entry", index, record.describe()));
      owner[desc] = OWN_FLIGHT;
      dequeued_count++;
    endfunction

    // Stop a queue after an uncorrectable head
    function void stop_queue(int q);
      stopped[q] = 1;
      for (int i = 0; i < queue[q].size(); i++) begin
        if (queue[q][i].desc >= 0) begin
          owner[queue[q][i].desc] = OWN_STOPPED;
          stopped_count++;
        end
      end
    endfunction

    // Discard report
    function void discard_report(bit [15:0] data, longint tick, longint cycle);
      int reason;
      int q;
      int desc;
      int position;
      packet_record record;
      route_outcome outcome;
      reason = data[15:13];
      q = data[12:9];
      desc = data[8:0];
      record = null;

      // Take a stop by a purge, which gives no report, from the first discard that it causes
      if (reason == REASON_STOPPED && !stopped[q]) begin
        if (queue[q].size() > 0)
          settle_link_word(q, 0, cycle - REMOVAL_READ, 3);
        if (queue[q].size() > 0 && queue[q][0].link_error == 2) begin
          stop_queue(q);
          stop_seen[q] = cycle - 1;
        end
      end

      foreach (expected_discard[i]) begin
        if (expected_discard[i].desc == desc) begin
          record = expected_discard[i];
          expected_discard.delete(i);
          break;
        end
      end
      if (record == null) begin
        position = find_in_queue(q, desc);
        if (position < 0) begin
          model_error($sformatf("quad %0d: discard %04h of descriptor %0d that is not queued", index, data,
                                desc));
          return;
        end
        if (reason == REASON_MISS || reason == REASON_TABLE || reason == REASON_STOPPED) begin
          record = queue[q][position];
          queue[q].delete(position);
        end else begin
          settle_link_word(q, position, cycle - REMOVAL_READ, 0);
          skip_ahead(q, position, tick, cycle, "purge");
          record = queue[q].pop_front();
        end
      end
      queue_frontier[q] = record.serial > queue_frontier[q] ? record.serial : queue_frontier[q];
      if (record.queue_number() != q)
        model_error($sformatf("quad %0d: discard %04h names queue %0d, expected %0d", index, data, q,
                              record.queue_number()));
      outcome = routes.lookup(record.destination, record.accepted, cycle);
      case (reason)
        REASON_MISS: begin
          if (!outcome.miss_allowed)
            model_error($sformatf("quad %0d: route miss for %s accepted at %0d, allowed %s (%s)", index,
                                  record.describe(), record.accepted, outcome.describe(),
                                  routes.history_text(record.destination)));
          route_discard_count++;
        end
        REASON_TABLE: begin
          if (!outcome.error_allowed)
            model_error($sformatf("quad %0d: table error for %s accepted at %0d, allowed %s (%s)", index,
                                  record.describe(), record.accepted, outcome.describe(),
                                  routes.history_text(record.destination)));
          route_discard_count++;
          table_error_count++;
        end
        REASON_STOPPED: begin
          if (!stopped[q] || cycle <= stop_seen[q])
            model_error($sformatf("quad %0d: stopped-queue discard of %s, queue %0d not stopped before it", index,
                                  record.describe(), q));
          else if (stop_visible[q] >= 0 && record.answered >= 0 && record.answered + ENQUEUE_SETTLE < stop_visible[q])
            model_error($sformatf("quad %0d: stopped-queue discard of %s answered at %0d, queued before the stop at %0d",
                                  index, record.describe(), record.answered, stop_visible[q]));
          if (outcome.port_mask == 0)
            model_error($sformatf("quad %0d: stopped-queue discard of %s accepted at %0d, allowed %s (%s)", index,
                                  record.describe(), record.accepted, outcome.describe(),
                                  routes.history_text(record.destination)));
          stopped_discard_count++;
        end
        REASON_AGED: begin
          if (record.stamp_bad || record.link_error == 2 || !expirable(record, tick))
            model_error($sformatf("quad %0d: aged purge of %s at age %0d, time-to-live %0d", index,
                                  record.describe(), tick - record.arrival, ttl[record.priority_level]));
          purged_count++;
          if (record.corrected()) begin
            corrected_count++;
            corrected_purge_count++;
          end
        end
        REASON_STAMP: begin
          if (!record.stamp_bad)
            model_error($sformatf("quad %0d: timestamp parity purge of %s, which has a good stamp", index,
                                  record.describe()));
          purged_count++;
          stamp_error_count++;
          if (record.corrected())
            corrected_count++;
        end
        default: model_error($sformatf("quad %0d: discard reason %0d", index, reason));
      endcase
      if (outcome.unprogrammed)
        model_error($sformatf("quad %0d: %s reached an unprogrammed table entry", index, record.describe()));
      release_desc(desc, cycle);
    endfunction

    // First packet of a stopped queue accepted after the stop was seen, whose lookup can't have let it join
    function packet_record late_joiner(int q);
      if (!stopped[q])
        return null;
      foreach (queue[q][i])
        if (queue[q][i].accepted > stop_seen[q])
          return queue[q][i];
      return null;
    endfunction

    // Packets that the model holds in a queue
    function int queued_count();
      int total;
      total = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (!stopped[q])
          total += queue[q].size();
      return total;
    endfunction

    function int flight_count();
      int total;
      total = 0;
      for (int d = 0; d < NUM_DESC; d++)
        if (owner[d] == OWN_FLIGHT)
          total++;
      return total;
    endfunction
  endclass

endpackage
