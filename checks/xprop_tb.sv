// Unknown outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  // Clocks and resets
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  real period_ns = 8.503;

  // Quad ports, named as the testbench's port list needs them
  logic          hdr_in_valid [4];
  wire           hdr_in_ready_pin [4];
  logic [39:0]   hdr_in_data [4];
  wire           hdr_out_valid_pin [4];
  logic          hdr_out_ready [4];
  wire  [19:0]   hdr_out_data_pin [4];
  logic          deq_cmd_valid [4];
  logic [3:0]    deq_cmd_queue [4];
  wire           deq_cmd_credit_pin [4];
  wire           deq_rsp_valid_pin [4];
  wire  [27:0]   deq_rsp_data_pin [4];
  wire           deq_stat_valid_pin [4];
  wire  [3:0]    deq_stat_queue_pin [4];
  wire           deq_stat_nonempty_pin [4];
  logic          deq_done_valid [4];
  logic [8:0]    deq_done_desc [4];
  wire           dsc_valid_pin [4];
  wire  [15:0]   dsc_data_pin [4];
  logic          dsc_credit [4];

  // Buffer read bus, AXI4-Lite and scan
  logic [287:0]  rbus_in = '0;
  wire  [287:0]  rbus_out;
  logic          s_axi_awvalid = 0;
  wire           s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 0;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  wire           s_axi_bvalid;
  logic          s_axi_bready = 0;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 0;
  wire           s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  wire           s_axi_rvalid;
  logic          s_axi_rready = 0;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire  [14:0]   scan_out;

  rlu_top dut (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
`include "rlu_tb_ports.svh"
    .rbus_in              (rbus_in),
    .rbus_out             (rbus_out),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (15'd0),
    .scan_out             (scan_out)
  );

  // Drive clk and the half-rate axi_clk with coinciding rising edges
  initial begin
    #(period_ns / 2);
    forever begin
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2);
      clk = 0;
      #(period_ns / 2);
    end
  end

  // Control outputs, one bit each, checked at every core edge once reset has ended
  int cycle = 0;
  bit checking = 0;
  int unknown_control = 0;
  int unknown_payload = 0;
  int checks = 0;

  function automatic void control(logic value, string name);
    checks++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_control++;
      if (unknown_control <= 20)
        $error("cycle %0d: %s is %b after reset", cycle, name, value);
    end
  endfunction

  // Payload under a valid, which must be known while the valid is high
  function automatic void payload(logic valid, logic [287:0] value, int width, string name);
    logic [287:0] mask;
    mask = (288'd1 << width) - 288'd1;
    if (valid === 1'b1 && $isunknown(value & mask)) begin
      unknown_payload++;
      if (unknown_payload <= 20)
        $error("cycle %0d: %s holds unknown bits while valid", cycle, name);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int q = 0; q < 4; q++) begin
        control(hdr_in_ready_pin[q], $sformatf("hdr%0d_in_ready", q));
        control(hdr_out_valid_pin[q], $sformatf("hdr%0d_out_valid", q));
        control(deq_cmd_credit_pin[q], $sformatf("deq%0d_cmd_credit", q));
        control(deq_rsp_valid_pin[q], $sformatf("deq%0d_rsp_valid", q));
        control(deq_stat_valid_pin[q], $sformatf("deq%0d_stat_valid", q));
        control(deq_stat_nonempty_pin[q], $sformatf("deq%0d_stat_nonempty", q));
        control(dsc_valid_pin[q], $sformatf("dsc%0d_valid", q));
        payload(hdr_out_valid_pin[q], hdr_out_data_pin[q], 20, $sformatf("hdr%0d_out_data", q));
        payload(deq_rsp_valid_pin[q], deq_rsp_data_pin[q], 28, $sformatf("deq%0d_rsp_data", q));
        payload(deq_stat_valid_pin[q], deq_stat_queue_pin[q], 4, $sformatf("deq%0d_stat_queue", q));
        payload(dsc_valid_pin[q], dsc_data_pin[q], 16, $sformatf("dsc%0d_data", q));
      end
      control(s_axi_awready, "s_axi_awready");
      control(s_axi_wready, "s_axi_wready");
      control(s_axi_bvalid, "s_axi_bvalid");
      control(s_axi_arready, "s_axi_arready");
      control(s_axi_rvalid, "s_axi_rvalid");
      payload(s_axi_bvalid, s_axi_bresp, 2, "s_axi_bresp");
      payload(s_axi_rvalid, {s_axi_rresp, s_axi_rdata}, 34, "s_axi_rresp and s_axi_rdata");
      payload(1'b1, scan_out, 15, "scan_out");
      payload(1'b1, rbus_out, 288, "rbus_out");
    end
  end

  // Count core cycles, and end a run that hangs
  int watchdog_cycles = 3000;

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $error("watchdog: traffic still waiting at cycle %0d", cycle);
      $display("XPROP FAIL: %0d unknown control samples, run stopped by the watchdog", unknown_control);
      $finish;
    end
  end

  // Counts of what the traffic saw
  int headers_answered = 0;
  int credits_seen[4];
  int responses_seen = 0;

  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (hdr_out_valid_pin[q] === 1'b1 && hdr_out_ready[q])
        headers_answered++;
      if (deq_cmd_credit_pin[q] === 1'b1)
        credits_seen[q]++;
      if (deq_rsp_valid_pin[q] === 1'b1)
        responses_seen++;
    end
  end

  // Last AXI4-Lite responses
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data);
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 0;
      #1;
    end
    while (s_axi_bvalid !== 1'b1)
      @(posedge axi_clk);
    write_response = s_axi_bresp;
    #1;
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input bit [15:0] address);
    @(posedge axi_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    do
      @(posedge axi_clk);
    while (s_axi_arready !== 1'b1);
    #1;
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1)
      @(posedge axi_clk);
    read_response = s_axi_rresp;
    read_data = s_axi_rdata;
    #1;
    s_axi_rready = 0;
  endtask

  // Offer one header to a quad and hold it until it is taken
  task automatic send_header(input int q, input bit [15:0] destination);
    bit [39:0] header;
    header = {2'd1, 2'd2, 4'd5, destination, 7'd12, 1'b0, 8'(q)};
    header[8] = ^header;
    @(posedge clk);
    #1;
    hdr_in_data[q] = header;
    hdr_in_valid[q] = 1;
    do
      @(posedge clk);
    while (hdr_in_ready_pin[q] !== 1'b1);
    #1;
    hdr_in_valid[q] = 0;
  endtask

  // Report a failed check of the traffic
  int failed_checks = 0;

  function automatic void complain(input string message);
    failed_checks++;
    $error("%s", message);
  endfunction

  // Give the verdict and end the run
  task automatic finish_run();
    if (unknown_control == 0 && unknown_payload == 0 && failed_checks == 0)
      $display("XPROP PASS: %0d cycles, %0d control output samples, none unknown", cycle, checks);
    else
      $display("XPROP FAIL: %0d unknown control samples, %0d unknown payloads under a valid, %0d failed checks",
               unknown_control, unknown_payload, failed_checks);
    $finish;
  endtask

  // Table run
  // Write every entry of both levels before the first header, so that any
  // destination ID reads written entries only. +unwritten=level1 or
  // +unwritten=level0 leaves out one entry that the probe header of each
  // quad reads
  bit        table_run = 0;
  string     unwritten = "none";
  string     phases = "all";
  localparam bit [7:0] PROBE_HIGH = 8'h2c;
  localparam bit [7:0] PROBE_LOW = 8'h5a;
  localparam int HEADERS_PER_QUAD = 400;

  logic [14:0] level0_entry [256];
  logic [14:0] level1_entry [1024];

  // Draw from the bench's own generator, so that every simulator sees one sequence
  bit [31:0] random_state = 32'h2545_f491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Output port of a lookup in the written tables, or -1 for a miss
  function automatic int route(input bit [15:0] id);
    logic [14:0] entry;
    entry = level0_entry[id[15:8]];
    if (entry[14:13] == 2'd1)
      return int'(entry[3:0]);
    if (entry[14:13] != 2'd2)
      return -1;
    entry = level1_entry[{entry[1:0], id[7:0]}];
    return entry[14] ? int'(entry[3:0]) : -1;
  endfunction

  function automatic bit reaches_level1(input bit [15:0] id);
    return level0_entry[id[15:8]][14:13] == 2'd2;
  endfunction

  // Write the level-1 tables, then every level-0 entry, then read two back
  task automatic write_tables();
    int index;
    int written = 0;
    bit [31:0] expected;
    for (int table_number = 0; table_number < 4; table_number++)
      for (int low = 0; low < 256; low++) begin
        index = 256 * table_number + low;
        if (unwritten == "level1" && index == 256 + PROBE_LOW)
          continue;
        level1_entry[index] = {low % 8 != 3, 10'(random_word()), 4'(random_word())};
        axi_write(16'h2000 + 16'(4 * index), {17'd0, level1_entry[index]});
        if (write_response !== 2'b00)
          complain($sformatf("level-1 write %0d answered with response %b", index, write_response));
        written++;
      end
    $display("xprop: cycle %0d, %0d of 1024 level-1 entries written", cycle, written);

    for (int i = 0; i < 256; i++) begin
      case (i % 8)
        0: level0_entry[i] = {2'd0, 9'(random_word()), 4'(random_word())};
        1, 2, 3: level0_entry[i] = {2'd1, 9'(random_word()), 4'(random_word())};
        4, 5, 6: level0_entry[i] = {2'd2, 9'(random_word()), 2'(random_word()), 2'(i / 8)};
        default: level0_entry[i] = {2'd3, 9'(random_word()), 4'(random_word())};
      endcase
      if (unwritten == "level0" && i == PROBE_HIGH)
        continue;
      axi_write(16'h1000 + 16'(4 * i), {17'd0, level0_entry[i]});
      if (write_response !== 2'b00)
        complain($sformatf("level-0 write %0d answered with response %b", i, write_response));
      written++;
    end
    $display("xprop: cycle %0d, %0d of 1280 entries written, level-1 tables first", cycle, written);

    // Check that one write set both level-0 copies with good parity
    axi_read(16'h1000 + 16'(4 * (PROBE_HIGH + 1)));
    expected = {1'b0, level0_entry[PROBE_HIGH + 1], 1'b0, level0_entry[PROBE_HIGH + 1]};
    if (read_response !== 2'b00 || read_data !== expected)
      complain($sformatf("level-0 entry %0d reads %h, expected %h", PROBE_HIGH + 1, read_data, expected));
    axi_read(16'h2000 + 16'(4 * (512 + 8'ha5)));
    expected = {17'd0, level1_entry[512 + 8'ha5]};
    if (read_response !== 2'b00 || read_data !== expected)
      complain($sformatf("level-1 entry %0d reads %h, expected %h", 512 + 8'ha5, read_data, expected));
  endtask

  // Scoreboard of the table run
  bit [39:0] sent_header [4][$];
  int        sent_cycle [4][$];
  bit [39:0] packet_header [4][512];
  int        packet_taken [4][512];
  bit        packet_live [4][512];
  bit        packet_held [4][512];
  int        early_departure [4][512];
  int        early_cycle [4][512];
  bit [3:0]  early_queue [4][512];
  bit [27:0] early_answer [4][512];
  bit [15:0] early_report [4][512];
  bit [3:0]  command_queue [4][$];
  bit [8:0]  done_fifo [4][$];
  int        done_due [4][$];
  bit        queue_nonempty [4][16];
  int        command_credits [4];
  int        discard_credits [4];
  int        next_queue [4];
  int        headers_sent [4];
  int        accepted [4];
  int        refused [4];
  int        dequeued [4];
  int        discarded [4];
  int        purged [4];
  int        level1_packets = 0;
  int        empty_answers = 0;
  int        early_departures = 0;
  int        table_errors = 0;
  bit        traffic_on = 0;
  int        dequeue_every = 2;

  // Flipped parity bits, and the entries that route changes replaced
  localparam int MISS = 16;
  localparam int TABLE_ERROR = 17;
  bit [1:0]    level0_bad [256];
  bit          level1_bad [1024];
  logic [14:0] level0_previous [256];
  int          change_start [256];
  int          change_end [256];
  int          old_route_results = 0;
  int          new_route_results = 0;
  int          changed_headers_in_window = 0;

  // Aging settings as written, and the destinations that the streams favour
  bit        aging_on = 0;
  int        ttl_ticks [4] = '{16383, 16383, 16383, 16383};
  int        tick_cycles = 128;
  bit [15:0] target_id [$];

  // Send headers to one quad, random destinations with the probe as the
  // tenth, or every other one from target_id when that is given
  task automatic header_stream(input int q, input int count);
    bit [39:0] header;
    bit [15:0] destination;
    @(posedge clk);
    #1;
    for (int n = 0; n < count; n++) begin
      if (target_id.size() != 0)
        destination = random_word() % 2 == 0 ? target_id[random_word() % target_id.size()] : 16'(random_word());
      else
        destination = n == 10 ? {PROBE_HIGH, PROBE_LOW} : 16'(random_word());
      header = {4'(random_word()), 4'(random_word()), destination, 7'(random_word()), 1'b0, 8'(n)};
      header[8] = ^header;
      hdr_in_data[q] = header;
      hdr_in_valid[q] = 1;
      do
        @(posedge clk);
      while (hdr_in_ready_pin[q] !== 1'b1);
      sent_header[q].push_back(header);
      sent_cycle[q].push_back(cycle);
      headers_sent[q]++;
      if (change_end[destination[15:8]] == -1)
        changed_headers_in_window++;
      #1;
      hdr_in_valid[q] = 0;
      if (random_word() % 4 == 0) begin
        repeat (1 + random_word() % 8)
          @(posedge clk);
        #1;
      end
    end
  endtask

  // Outcomes that one level-0 entry allows for a destination, as output
  // ports in bits 15:0, a miss and a table error
  function automatic bit [17:0] entry_outcomes(input logic [14:0] entry, input bit [1:0] bad_copies,
                                               input bit [7:0] low);
    bit [17:0] result = '0;
    int index;
    if (bad_copies != 2'b00)
      result[TABLE_ERROR] = 1;
    if (bad_copies == 2'b11)
      return result;
    if (entry[14:13] == 2'd1) begin
      result[entry[3:0]] = 1;
    end else if (entry[14:13] == 2'd2) begin
      index = {entry[1:0], low};
      if (level1_bad[index])
        result[TABLE_ERROR] = 1;
      else if (level1_entry[index][14] === 1'b1)
        result[level1_entry[index][3:0]] = 1;
      else
        result[MISS] = 1;
    end else begin
      result[MISS] = 1;
    end
    return result;
  endfunction

  // A lookup ran between the header's take and its packet's departure, so
  // an entry changed in that time allows the old and the new outcome. The
  // margins of two cycles cover the sampling edge of both ends
  function automatic bit [17:0] outcomes(input bit [15:0] id, input int taken, input int departed);
    bit [17:0] result = '0;
    int high;
    high = id[15:8];
    if (change_end[high] == 0 || departed + 2 > change_start[high])
      result |= entry_outcomes(level0_entry[high], level0_bad[high], id[7:0]);
    if (change_end[high] != 0 && (change_end[high] < 0 || taken < change_end[high] + 2))
      result |= entry_outcomes(level0_previous[high], 2'b00, id[7:0]);
    return result;
  endfunction

  // Count an outcome that only the old or only the new entry gives
  function automatic void note_route_change(input bit [15:0] id, input int outcome);
    bit [17:0] earlier;
    bit [17:0] later;
    if (change_end[id[15:8]] == 0)
      return;
    earlier = entry_outcomes(level0_previous[id[15:8]], 2'b00, id[7:0]);
    later = entry_outcomes(level0_entry[id[15:8]], level0_bad[id[15:8]], id[7:0]);
    if (earlier[outcome] && !later[outcome])
      old_route_results++;
    if (later[outcome] && !earlier[outcome])
      new_route_results++;
  endfunction

  // Check a packet that left by a dequeue or a discard against its header
  function automatic void check_dequeue(input int q, input bit [39:0] header, input bit [3:0] queue,
                                        input bit [27:0] answer, input int taken, input int departed);
    bit [17:0] allowed;
    allowed = outcomes(header[31:16], taken, departed);
    if (header[39:36] != queue || !allowed[answer[19:16]] || answer[25:22] != header[35:32]
        || answer[21:20] != header[37:36] || answer[15:9] != header[15:9])
      complain($sformatf("cycle %0d: quad %0d dequeued %h from queue %0d for header %h, allowed outcomes %b",
                         cycle, q, answer, queue, header, allowed));
    note_route_change(header[31:16], int'(answer[19:16]));
    if (reaches_level1(header[31:16]))
      level1_packets++;
  endfunction

  function automatic void check_discard(input int q, input bit [39:0] header, input bit [15:0] report,
                                        input int taken, input int departed);
    bit [17:0] allowed;
    bit        good;
    int        age_needed;
    allowed = outcomes(header[31:16], taken, departed);
    age_needed = ttl_ticks[header[37:36]] * tick_cycles;
    case (report[15:13])
      3'd0: begin
        good = aging_on && allowed[15:0] != 0 && departed - taken + 2 >= age_needed;
        purged[q]++;
      end
      3'd1: begin
        good = allowed[MISS];
        note_route_change(header[31:16], MISS);
      end
      3'd2: begin
        good = allowed[TABLE_ERROR];
        table_errors++;
      end
      default: good = 0;
    endcase
    if (!good || report[12:9] != header[39:36])
      complain($sformatf("cycle %0d: quad %0d discard report %h for header %h taken in cycle %0d, allowed %s %b",
                         cycle, q, report, header, taken, "outcomes", allowed));
  endfunction

  // Check the responses, dequeues and discards of the table run
  // A packet can leave before its header's response is taken, while the
  // response waits for hdr_out_ready, so hold such a departure until then
  always @(negedge clk) begin
    bit [19:0] response;
    bit [27:0] answer;
    bit [15:0] report;
    bit [39:0] header;
    int        taken;
    bit [8:0]  descriptor;
    bit [3:0]  queue;
    if (table_run && checking) begin
      for (int q = 0; q < 4; q++) begin
        if (hdr_out_valid_pin[q] === 1'b1 && hdr_out_ready[q]) begin
          response = hdr_out_data_pin[q];
          if (sent_header[q].size() == 0) begin
            complain($sformatf("cycle %0d: quad %0d answered a header that was not sent", cycle, q));
          end else begin
            header = sent_header[q].pop_front();
            taken = sent_cycle[q].pop_front();
            descriptor = response[16:8];
            if (response[7:0] !== header[7:0])
              complain($sformatf("cycle %0d: quad %0d answered tag %h, expected %h", cycle, q, response[7:0],
                                 header[7:0]));
            if (response[19] !== 1'b1) begin
              refused[q]++;
            end else begin
              accepted[q]++;
              if (early_departure[q][descriptor] == 1) begin
                check_dequeue(q, header, early_queue[q][descriptor], early_answer[q][descriptor], taken,
                              early_cycle[q][descriptor]);
              end else if (early_departure[q][descriptor] == 2) begin
                check_discard(q, header, early_report[q][descriptor], taken, early_cycle[q][descriptor]);
              end else if (packet_live[q][descriptor] || packet_held[q][descriptor]) begin
                complain($sformatf("cycle %0d: quad %0d gave descriptor %0d while it was in use", cycle, q,
                                   descriptor));
              end else begin
                packet_live[q][descriptor] = 1;
                packet_header[q][descriptor] = header;
                packet_taken[q][descriptor] = taken;
              end
              early_departure[q][descriptor] = 0;
            end
          end
        end

        if (deq_cmd_credit_pin[q] === 1'b1)
          command_credits[q]++;
        if (deq_stat_valid_pin[q] === 1'b1)
          queue_nonempty[q][deq_stat_queue_pin[q]] = deq_stat_nonempty_pin[q];

        if (deq_rsp_valid_pin[q] === 1'b1) begin
          answer = deq_rsp_data_pin[q];
          queue = command_queue[q].size() != 0 ? command_queue[q].pop_front() : 4'd0;
          descriptor = answer[8:0];
          if (answer[27:26] == 2'd1) begin
            empty_answers++;
          end else if (answer[27:26] != 2'd0) begin
            complain($sformatf("cycle %0d: quad %0d dequeue answered with status %0d", cycle, q, answer[27:26]));
          end else begin
            if (packet_live[q][descriptor]) begin
              check_dequeue(q, packet_header[q][descriptor], queue, answer, packet_taken[q][descriptor], cycle);
            end else begin
              early_departure[q][descriptor] = 1;
              early_departures++;
              early_cycle[q][descriptor] = cycle;
              early_queue[q][descriptor] = queue;
              early_answer[q][descriptor] = answer;
            end
            packet_live[q][descriptor] = 0;
            packet_held[q][descriptor] = 1;
            dequeued[q]++;
            done_fifo[q].push_back(descriptor);
            done_due[q].push_back(cycle + 8 + random_word() % 24);
          end
        end

        if (dsc_valid_pin[q] === 1'b1) begin
          report = dsc_data_pin[q];
          descriptor = report[8:0];
          discard_credits[q]--;
          if (packet_live[q][descriptor]) begin
            check_discard(q, packet_header[q][descriptor], report, packet_taken[q][descriptor], cycle);
          end else begin
            early_departure[q][descriptor] = 2;
            early_departures++;
            early_cycle[q][descriptor] = cycle;
            early_report[q][descriptor] = report;
          end
          packet_live[q][descriptor] = 0;
          discarded[q]++;
        end
      end
    end
  end

  // Drive the output scheduler, done reports, discard credits and response back-pressure
  always @(posedge clk) begin
    if (traffic_on) begin
      #1;
      for (int q = 0; q < 4; q++) begin
        deq_cmd_valid[q] = 0;
        deq_done_valid[q] = 0;
        dsc_credit[q] = 0;
        hdr_out_ready[q] = random_word() % 2 != 0;

        if (command_credits[q] > 0 && random_word() % dequeue_every == 0)
          for (int step = 0; step < 16; step++) begin
            next_queue[q] = (next_queue[q] + 1) % 16;
            if (queue_nonempty[q][next_queue[q]]) begin
              deq_cmd_valid[q] = 1;
              deq_cmd_queue[q] = 4'(next_queue[q]);
              command_queue[q].push_back(4'(next_queue[q]));
              command_credits[q]--;
              break;
            end
          end

        if (done_due[q].size() != 0 && done_due[q][0] <= cycle) begin
          void'(done_due[q].pop_front());
          deq_done_valid[q] = 1;
          deq_done_desc[q] = done_fifo[q].pop_front();
          packet_held[q][deq_done_desc[q]] = 0;
        end

        if (discard_credits[q] < 8 && random_word() % 4 != 0) begin
          dsc_credit[q] = 1;
          discard_credits[q]++;
        end
      end
    end
  end

  // Rewrite entries under traffic with new stored bits and the same route,
  // passing over the probe's entries
  task automatic rewrite_entries(input int count);
    int index;
    int rewritten = 0;
    for (int n = 0; n < count; n++) begin
      if (n % 2 == 0) begin
        index = random_word() % 256;
        if (index == PROBE_HIGH)
          continue;
        level0_entry[index][12:4] = 9'(random_word());
        axi_write(16'h1000 + 16'(4 * index), {17'd0, level0_entry[index]});
      end else begin
        index = random_word() % 1024;
        if (index == 256 + PROBE_LOW)
          continue;
        level1_entry[index][13:4] = 10'(random_word());
        axi_write(16'h2000 + 16'(4 * index), {17'd0, level1_entry[index]});
      end
      if (write_response !== 2'b00)
        complain($sformatf("rewrite of table address %h answered with response %b", s_axi_awaddr, write_response));
      rewritten++;
    end
    $display("xprop: cycle %0d, %0d table entries rewritten under traffic", cycle, rewritten);
  endtask

  // Wait until every header is answered and every packet has left, then
  // hold the ports idle and check FREE
  task automatic drain(input string phase);
    int finished;
    int drain_start;
    drain_start = cycle;
    do begin
      @(posedge clk);
      finished = 0;
      for (int q = 0; q < 4; q++)
        if (sent_header[q].size() == 0 && accepted[q] + refused[q] == headers_sent[q]
            && dequeued[q] + discarded[q] == accepted[q] && done_fifo[q].size() == 0)
          finished++;
    end while (finished < 4 && cycle < drain_start + 2000);
    repeat (4) @(posedge clk);
    traffic_on = 0;
    #1;
    for (int q = 0; q < 4; q++) begin
      deq_cmd_valid[q] = 0;
      deq_done_valid[q] = 0;
      dsc_credit[q] = 0;
      hdr_out_ready[q] = 1;
    end

    for (int q = 0; q < 4; q++) begin
      if (accepted[q] + refused[q] != headers_sent[q] || dequeued[q] + discarded[q] != accepted[q])
        complain($sformatf("%s: quad %0d not drained: %0d of %0d headers answered, %0d of %0d packets gone",
                           phase, q, accepted[q] + refused[q], headers_sent[q], dequeued[q] + discarded[q],
                           accepted[q]));
      axi_read(16'h4000 + 16'(16'h0400 * q) + 16'h001c);
      if (read_response !== 2'b00 || read_data !== 32'd512)
        complain($sformatf("%s: quad %0d: FREE reads %0d after the drain, expected 512", phase, q, read_data));
    end
  endtask

  // Traffic on all four quads, then a drain until every packet has left
  task automatic table_traffic();
    traffic_on = 1;
    fork
      header_stream(0, HEADERS_PER_QUAD);
      header_stream(1, HEADERS_PER_QUAD);
      header_stream(2, HEADERS_PER_QUAD);
      header_stream(3, HEADERS_PER_QUAD);
      rewrite_entries(24);
    join
    $display("xprop: cycle %0d, %0d headers sent to each quad", cycle, HEADERS_PER_QUAD);

    drain("traffic");
    for (int q = 0; q < 4; q++)
      $display("xprop: quad %0d, %0d accepted, %0d refused, %0d dequeued, %0d discarded", q, accepted[q],
               refused[q], dequeued[q], discarded[q]);
    $display("xprop: cycle %0d, drained: %0d packets routed by level 1, %0d empty answers, %0d left before %s",
             cycle, level1_packets, empty_answers, early_departures, "their header's response");

    for (int q = 0; q < 4; q++)
      if (refused[q] != 0 || dequeued[q] == 0 || discarded[q] == 0)
        complain($sformatf("quad %0d: %0d refused, %0d dequeued, %0d discarded", q, refused[q], dequeued[q],
                           discarded[q]));
    if (level1_packets == 0 || table_errors != 0)
      complain($sformatf("%0d packets routed by level 1, %0d table errors", level1_packets, table_errors));
  endtask

  // First level-0 entry of a kind, from a start index, passing over the probe
  function automatic int find_entry(input bit [1:0] kind, input int start);
    for (int i = start; i < 256; i++)
      if (level0_entry[i][14:13] == kind && i != PROBE_HIGH)
        return i;
    return -1;
  endfunction

  // Read TBL_ERR, compare it and clear it
  task automatic expect_table_error(input bit [1:0] source, input bit any_copy, input int index);
    axi_read(16'h0008);
    if (read_response !== 2'b00 || read_data[31] !== 1'b1 || read_data[9:0] !== 10'(index)
        || (any_copy ? read_data[17] !== 1'b0 : read_data[17:16] !== source))
      complain($sformatf("TBL_ERR reads %h, expected source %0d and index %0d", read_data, source, index));
    axi_write(16'h0008, 32'h8000_0000);
    axi_read(16'h0008);
    if (read_data !== 32'd0)
      complain($sformatf("TBL_ERR reads %h after its clear", read_data));
  endtask

  // Table errors
  // Flip the parity bit of both level-0 copies of one entry, then of one
  // level-1 entry, and require every lookup of them to end in a table error
  // discard. A third entry, flipped in copy 0 alone, may give either outcome.
  // Each entry is flipped only while its own headers run, so that no random
  // destination finds another error first
  localparam int ERROR_HEADERS = 12;

  task automatic error_lookups(input string name, input bit [15:0] id, input bit [1:0] source, input bit any_copy,
                               input int index, input bit required);
    int errors_before;
    errors_before = table_errors;
    target_id = '{id};
    traffic_on = 1;
    fork
      header_stream(0, ERROR_HEADERS);
      header_stream(1, ERROR_HEADERS);
      header_stream(2, ERROR_HEADERS);
      header_stream(3, ERROR_HEADERS);
    join
    drain(name);
    target_id.delete();
    $display("xprop: cycle %0d, %0d table error discards from %s %0d", cycle, table_errors - errors_before, name,
             index);
    if (required && table_errors == errors_before)
      complain($sformatf("no table error discard from %s %0d", name, index));
    if (table_errors != errors_before)
      expect_table_error(source, any_copy, index);
  endtask

  task automatic error_phase();
    int both_copies;
    int one_copy;
    int via_level1;
    int level1_index;
    bit [31:0] expected;
    both_copies = find_entry(2'd1, 16);
    one_copy = find_entry(2'd1, both_copies + 1);
    via_level1 = find_entry(2'd2, 16);
    if (both_copies < 0 || one_copy < 0 || via_level1 < 0)
      complain("no level-0 entries found for the table errors");
    level1_index = 256 * level0_entry[via_level1][1:0] + 8'h37;

    // Flip both level-0 copies
    axi_write(16'h000c, 32'd3);
    axi_write(16'h1000 + 16'(4 * both_copies), {17'd0, level0_entry[both_copies]});
    level0_bad[both_copies] = 2'b11;
    axi_read(16'h1000 + 16'(4 * both_copies));
    expected = {1'b1, level0_entry[both_copies], 1'b1, level0_entry[both_copies]};
    if (read_data !== expected)
      complain($sformatf("level-0 entry %0d reads %h, expected %h", both_copies, read_data, expected));
    error_lookups("level-0 entry", {8'(both_copies), 8'h11}, 2'd0, 1, both_copies, 1);
    axi_write(16'h1000 + 16'(4 * both_copies), {17'd0, level0_entry[both_copies]});
    level0_bad[both_copies] = 2'b00;

    // Flip one level-1 entry
    axi_write(16'h000c, 32'd4);
    axi_write(16'h2000 + 16'(4 * level1_index), {17'd0, level1_entry[level1_index]});
    level1_bad[level1_index] = 1;
    axi_read(16'h2000 + 16'(4 * level1_index));
    expected = {16'd0, 1'b1, level1_entry[level1_index]};
    if (read_data !== expected)
      complain($sformatf("level-1 entry %0d reads %h, expected %h", level1_index, read_data, expected));
    error_lookups("level-1 entry", {8'(via_level1), 8'h37}, 2'd2, 0, level1_index, 1);
    axi_write(16'h2000 + 16'(4 * level1_index), {17'd0, level1_entry[level1_index]});
    level1_bad[level1_index] = 0;

    // Flip copy 0 alone
    axi_write(16'h000c, 32'd1);
    axi_write(16'h1000 + 16'(4 * one_copy), {17'd0, level0_entry[one_copy]});
    level0_bad[one_copy] = 2'b01;
    error_lookups("copy 0 of level-0 entry", {8'(one_copy), 8'h5e}, 2'd0, 0, one_copy, 0);
    axi_write(16'h1000 + 16'(4 * one_copy), {17'd0, level0_entry[one_copy]});
    level0_bad[one_copy] = 2'b00;

    // Check that every flip was used and TBL_ERR stays clear
    axi_read(16'h000c);
    if (read_data !== 32'd0)
      complain($sformatf("ERR_INJ reads %h after the flipped writes, expected 0", read_data));
    axi_read(16'h0008);
    if (read_data !== 32'd0)
      complain($sformatf("TBL_ERR reads %h after the clean writes, expected 0", read_data));
  endtask

  // Route change
  // Change one level-0 entry to another output port and one to a level-1
  // table, while every quad sends headers to both
  localparam int CHANGE_HEADERS = 160;

  task automatic change_route(input int index, input logic [14:0] entry);
    level0_previous[index] = level0_entry[index];
    change_end[index] = -1;
    change_start[index] = cycle;
    level0_entry[index] = entry;
    axi_write(16'h1000 + 16'(4 * index), {17'd0, entry});
    change_end[index] = cycle;
    if (write_response !== 2'b00)
      complain($sformatf("route change of level-0 entry %0d answered with response %b", index, write_response));
  endtask

  task automatic change_phase();
    int port_change;
    int table_change;
    port_change = find_entry(2'd1, 64);
    table_change = find_entry(2'd1, port_change + 1);
    $display("xprop: cycle %0d, route change of level-0 entries %0d and %0d under traffic", cycle, port_change,
             table_change);
    for (int n = 0; n < 6; n++) begin
      target_id.push_back({8'(port_change), 8'(random_word())});
      target_id.push_back({8'(table_change), 8'(random_word())});
    end
    traffic_on = 1;
    fork
      header_stream(0, CHANGE_HEADERS);
      header_stream(1, CHANGE_HEADERS);
      header_stream(2, CHANGE_HEADERS);
      header_stream(3, CHANGE_HEADERS);
      begin
        wait (headers_sent[0] >= CHANGE_HEADERS / 3);
        change_route(port_change, {level0_entry[port_change][14:4], level0_entry[port_change][3:0] ^ 4'd9});
        wait (headers_sent[0] >= CHANGE_HEADERS / 2);
        change_route(table_change, {2'd2, level0_entry[table_change][12:4], 2'd0, 2'd3});
      end
    join
    drain("route change");
    $display("xprop: cycle %0d, %0d headers taken during the changes, %0d old and %0d new results", cycle,
             changed_headers_in_window, old_route_results, new_route_results);
    if (changed_headers_in_window == 0 || old_route_results == 0 || new_route_results == 0)
      complain("route change: no header in flight, or the old or the new route not seen");
    target_id.delete();
  endtask

  // Aging
  // Tick every second cycle, give priorities 0 and 1 short lives and
  // dequeue rarely, so that heads expire and are purged under traffic
  localparam int AGING_HEADERS = 200;

  task automatic aging_phase();
    int dequeued_count;
    tick_cycles = 2;
    ttl_ticks[0] = 40;
    ttl_ticks[1] = 90;
    axi_write(16'h0004, 32'(tick_cycles - 1));
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 2; p++)
        axi_write(16'h4000 + 16'(16'h0400 * q) + 16'(4 * p), 32'(ttl_ticks[p]));
    $display("xprop: cycle %0d, aging with %0d cycles a tick, TTL0 %0d and TTL1 %0d ticks", cycle, tick_cycles,
             ttl_ticks[0], ttl_ticks[1]);
    aging_on = 1;
    dequeue_every = 16;
    traffic_on = 1;
    fork
      header_stream(0, AGING_HEADERS);
      header_stream(1, AGING_HEADERS);
      header_stream(2, AGING_HEADERS);
      header_stream(3, AGING_HEADERS);
    join
    dequeue_every = 2;
    drain("aging");

    // Compare the purge and dequeue counters with the reports seen
    for (int q = 0; q < 4; q++) begin
      axi_read(16'h4000 + 16'(16'h0400 * q) + 16'h0024);
      $display("xprop: quad %0d, %0d purged, %0d dequeued in all", q, purged[q], dequeued[q]);
      if (purged[q] == 0)
        complain($sformatf("quad %0d: no purge report", q));
      if (read_data !== {16'(purged[q]), 16'(dequeued[q])})
        complain($sformatf("quad %0d: COUNT_DEQ reads %h, expected %0d purged and %0d dequeued", q, read_data,
                           purged[q], dequeued[q]));
    end
  endtask

  initial begin
    for (int q = 0; q < 4; q++) begin
      hdr_in_valid[q] = 0;
      hdr_in_data[q] = '0;
      hdr_out_ready[q] = 1;
      deq_cmd_valid[q] = 0;
      deq_cmd_queue[q] = '0;
      deq_done_valid[q] = 0;
      deq_done_desc[q] = '0;
      dsc_credit[q] = 0;
      credits_seen[q] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.503;
    table_run = $test$plusargs("run=tables");
    void'($value$plusargs("unwritten=%s", unwritten));
    void'($value$plusargs("phases=%s", phases));
    if (table_run)
      watchdog_cycles = 90000;

    // Power up in reset, release both resets, and wait out the synchronizers
    $display("xprop: both resets low from power-up");
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    repeat (2) @(posedge axi_clk);
    #1;
    checking = 1;
    $display("xprop: cycle %0d, reset ended, checking every output", cycle);

    // Write the tables and send lookups under traffic, for +run=tables
    // +phases=traffic stops after the first traffic, to show that a fault
    // is reached only by the later phases
    if (table_run) begin
      $display("xprop: table run, entry left unwritten: %s, phases: %s", unwritten, phases);
      if (unwritten != "none" && unwritten != "level0" && unwritten != "level1")
        complain($sformatf("+unwritten=%s names no table level", unwritten));
      if (phases != "all" && phases != "traffic")
        complain($sformatf("+phases=%s names no set of phases", phases));
      write_tables();
      table_traffic();
      if (phases == "all") begin
        error_phase();
        change_phase();
        aging_phase();
      end
      repeat (150) @(posedge clk);
      finish_run();
    end

    // Idle
    repeat (150) @(posedge clk);
    $display("xprop: cycle %0d, idle done", cycle);

    // Program a route, send a header to each quad, dequeue it and report it read, and grant discard credits
    axi_write(16'h1000, {17'd0, 2'd1, 9'd0, 4'd5});
    axi_write(16'h4000 + 16'h0400, 32'h0000_0100);
    fork
      send_header(0, 16'h0001);
      send_header(1, 16'h0002);
      send_header(2, 16'h0003);
      send_header(3, 16'h0004);
    join
    repeat (40) @(posedge clk);
    for (int q = 0; q < 4; q++) begin
      #1;
      deq_cmd_valid[q] = 1;
      deq_cmd_queue[q] = 4'd6;
      dsc_credit[q] = 1;
    end
    @(posedge clk);
    #1;
    for (int q = 0; q < 4; q++) begin
      deq_cmd_valid[q] = 0;
      dsc_credit[q] = 0;
    end
    repeat (20) @(posedge clk);
    axi_read(16'h0000);
    axi_read(16'h4000 + 16'h001c);
    $display("xprop: cycle %0d, traffic done: %0d header responses, %0d dequeue responses", cycle,
             headers_answered, responses_seen);

    // Idle again
    repeat (150) @(posedge clk);
    if (headers_answered != 4 || responses_seen != 4)
      complain($sformatf("traffic incomplete: %0d of 4 header responses, %0d of 4 dequeue responses",
                         headers_answered, responses_seen));
    for (int q = 0; q < 4; q++)
      if (credits_seen[q] != 5)
        complain($sformatf("quad %0d: %0d command credits seen, expected 4 after reset and 1 for the command",
                           q, credits_seen[q]));
    finish_run();
  end

endmodule
