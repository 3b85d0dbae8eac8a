// Route lookup top-level testbench

`timescale 1ns/1ps

module rlu_tb;

  import rlu_model_pkg::*;

  // Clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;
  real half_low_ns;
  real half_high_ns;

  // Quad ports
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

  // Quad outputs as sampled ahead of each edge
  logic          hdr_in_ready [4];
  logic          hdr_out_valid [4];
  logic [19:0]   hdr_out_data [4];
  logic          deq_cmd_credit [4];
  logic          deq_rsp_valid [4];
  logic [27:0]   deq_rsp_data [4];
  logic          deq_stat_valid [4];
  logic [3:0]    deq_stat_queue [4];
  logic          deq_stat_nonempty [4];
  logic          dsc_valid [4];
  logic [15:0]   dsc_data [4];

  // Buffer read bus
  logic [287:0]  rbus_in;
  wire  [287:0]  rbus_out_pin;
  logic [287:0]  rbus_out;

  // AXI4-Lite
  logic          s_axi_awvalid;
  wire           s_axi_awready_pin;
  logic [15:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  wire           s_axi_wready_pin;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  wire           s_axi_bvalid_pin;
  logic          s_axi_bready;
  wire  [1:0]    s_axi_bresp_pin;
  logic          s_axi_arvalid;
  wire           s_axi_arready_pin;
  logic [15:0]   s_axi_araddr;
  wire           s_axi_rvalid_pin;
  logic          s_axi_rready;
  wire  [31:0]   s_axi_rdata_pin;
  wire  [1:0]    s_axi_rresp_pin;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  // Scan
  logic          scan_en;
  logic          test_mode;
  logic [14:0]   scan_in;
  wire  [14:0]   scan_out_pin;
  logic [14:0]   scan_out;

  rlu_top dut (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
`include "rlu_tb_ports.svh"
    .rbus_in              (rbus_in),
    .rbus_out             (rbus_out_pin),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready_pin),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready_pin),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid_pin),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp_pin),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready_pin),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid_pin),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata_pin),
    .s_axi_rresp          (s_axi_rresp_pin),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out_pin)
  );

  // Register map
  localparam bit [15:0] ADDR_TB_TIME = 16'h0000;
  localparam bit [15:0] ADDR_TB_DIV = 16'h0004;
  localparam bit [15:0] ADDR_TBL_ERR = 16'h0008;
  localparam bit [15:0] ADDR_ERR_INJ = 16'h000c;
  localparam bit [15:0] ADDR_LOOKUPS = 16'h0010;
  localparam int REG_TTL = 0;
  localparam int REG_ERR_INJ = 4;
  localparam int REG_ERR_STAT = 5;
  localparam int REG_QSTOP = 6;
  localparam int REG_FREE = 7;
  localparam int REG_COUNT_HDR = 8;
  localparam int REG_COUNT_DEQ = 9;
  localparam int REG_QDEPTH = 16;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Type, destination and length of the directed marker headers, which random headers meet once in 2^27
  localparam bit [26:0] MARKER_FIELDS = {4'h3, 16'h5a5a, 7'h55};

  function automatic bit [15:0] l0_address(int index);
    return 16'h1000 + 16'(4 * index);
  endfunction

  function automatic bit [15:0] l1_address(int index);
    return 16'h2000 + 16'(4 * index);
  endfunction

  function automatic bit [15:0] quad_address(int q, int r);
    return 16'h4000 + 16'(16'h400 * q) + 16'(4 * r);
  endfunction

  // Models
  route_model routes;
  quad_model quads[4];

  // Run control
  string test_name;
  int seed = 0;
  longint cycle = 0;
  longint watchdog_cycles = 0;
  bit checking = 0;

  // Reset synchronizer mirrors
  bit core_stage1 = 0;
  bit core_stage2 = 0;
  bit core_seen = 0;
  bit core_aligned = 0;
  bit core_active = 0;
  int core_reset_edges = 0;
  int core_active_edges = 0;
  bit axi_stage1 = 0;
  bit axi_stage2 = 0;
  bit axi_active = 0;
  int axi_reset_edges = 0;

  // Timebase mirror
  longint tick = 0;
  int tick_phase = 0;
  int tb_div = 0;

  // Header sources
  bit [39:0] header_queue[4][$];
  bit header_auto[4];
  int header_rate = 0;
  int header_period = 0;
  int id_mode = 0;
  int id_high_limit = 0;
  int id_low_limit = 0;
  int fixed_port = 0;
  int fixed_priority = 0;
  int parity_error_rate = 0;
  int out_ready_rate = 0;
  bit header_have[4];
  bit header_queued[4];
  longint offered_cycles[4];
  bit stamp_inject_next[4];
  int link_inject_next[4];
  int tag_counter[4];
  packet_record last_record[4];

  // Dequeue side
  typedef struct {
    int queue;
    longint frontier;
    longint issued;
    int settle;
  } command_t;
  typedef struct {
    int desc;
    longint due;
  } done_t;
  int command_queue[4][$];
  command_t command_fifo[4][$];
  int command_credits[4];
  int credits_owed[4];
  int initial_credits[4];
  int outstanding[4][16];
  bit scheduler_auto[4];
  int scheduler_pointer[4];
  bit status_flag[4][16];
  longint empty_since[4][16];
  bit drain_mode = 0;
  bit scheduler_stopped[4][16];
  bit drain_empty[4][16];
  done_t done_list[4][$];
  typedef struct {
    bit discard;
    command_t command;
    bit [27:0] data;
    longint tick;
    longint cycle;
  } east_event_t;
  east_event_t east_events[4][$];
  bit done_hold[4];
  int done_delay_min = 0;
  int done_delay_max = 0;
  int response_status_count[4][4];
  bit [27:0] last_response[4];

  // Discard side
  int discard_outstanding[4];
  int discard_grants[4];
  bit discard_auto[4];
  int discard_delay = 0;
  longint discard_return[4][$];
  bit [15:0] last_discard[4];
  int discard_seen[4][4];

  // Statistics
  longint core_reset_count = 0;
  longint core_reset_cycle = 0;
  bit tb_div_changed = 0;
  int enqueue_settle = 0;
  longint accepted_total = 0;
  longint refused_total = 0;
  bit stream_on = 0;
  longint stream_writes = 0;
  int slverr_seen = 0;
  bit markers_on = 0;
  int markers_sent[4];
  int markers_accepted[4];

  // Buffer read bus history
  bit [287:0] rbus_history[4];
  int rbus_checked = 0;
  int rbus_quiet = 0;

`include "rlu_tb_bounds.svh"
`include "rlu_tb_axi.svh"
`include "rlu_tb_survivors.svh"
`include "rlu_tb_tasks.svh"
`include "rlu_tb_tests.svh"
`include "rlu_tb_link_errors.svh"

  // Drive clk and the half-rate axi_clk with coinciding rising edges
  event sample_point;

  initial begin
    clk = 0;
    axi_clk = 0;
    #(half_high_ns);
    forever begin
      clk = 1;
      axi_clk = ~axi_clk;
      #(half_high_ns);
      clk = 0;
      -> sample_point;
      #(half_low_ns);
    end
  end

  // Sample every output at the falling edge, so that the bench never races the design's flops. The bench
  // drives inputs only at a rising edge or 1 ns after it, and no output changes on a falling edge, so every
  // output has settled there and holds until the next rising edge. Sampling in the falling edge's time step,
  // rather than in a step of its own just ahead of the rising edge, leaves two steps in each cycle
  always @(sample_point) begin
    for (int q = 0; q < 4; q++) begin
      hdr_in_ready[q] = hdr_in_ready_pin[q];
      hdr_out_valid[q] = hdr_out_valid_pin[q];
      hdr_out_data[q] = hdr_out_data_pin[q];
      deq_cmd_credit[q] = deq_cmd_credit_pin[q];
      deq_rsp_valid[q] = deq_rsp_valid_pin[q];
      deq_rsp_data[q] = deq_rsp_data_pin[q];
      deq_stat_valid[q] = deq_stat_valid_pin[q];
      deq_stat_queue[q] = deq_stat_queue_pin[q];
      deq_stat_nonempty[q] = deq_stat_nonempty_pin[q];
      dsc_valid[q] = dsc_valid_pin[q];
      dsc_data[q] = dsc_data_pin[q];
    end
    s_axi_awready = s_axi_awready_pin;
    s_axi_wready = s_axi_wready_pin;
    s_axi_bvalid = s_axi_bvalid_pin;
    s_axi_bresp = s_axi_bresp_pin;
    s_axi_arready = s_axi_arready_pin;
    s_axi_rvalid = s_axi_rvalid_pin;
    s_axi_rdata = s_axi_rdata_pin;
    s_axi_rresp = s_axi_rresp_pin;
    rbus_out = rbus_out_pin;
    scan_out = scan_out_pin;
  end

  // Generate one header for a quad
  function automatic bit [39:0] random_header(int q);
    bit [1:0] port;
    bit [1:0] priority_level;
    bit [15:0] destination;
    bit [39:0] header;
    port = fixed_port >= 0 ? 2'(fixed_port) : 2'($urandom_range(3));
    priority_level = fixed_priority >= 0 ? 2'(fixed_priority) : 2'($urandom_range(3));
    if (id_mode == 0)
      destination = 16'($urandom);
    else
      destination = {8'($urandom_range(id_high_limit - 1)), 8'($urandom_range(id_low_limit - 1))};
    header = make_header(port, priority_level, 4'($urandom), destination, 7'($urandom), 8'(tag_counter[q]));
    tag_counter[q]++;
    if (parity_error_rate > 0 && $urandom_range(999) < parity_error_rate)
      header[8] = ~header[8];
    return header;
  endfunction

  // Check a one-bit output is a known value
  function automatic void check_known(bit condition, string name, int q);
    if (!condition)
      model_error($sformatf("quad %0d: %s is unknown", q, name));
  endfunction

  // Monitor and drive the quad interfaces at each core edge
  always @(posedge clk) begin
    bit was_active;
    cycle++;
    was_active = core_active;

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      model_error($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // Mirror the reset synchronizer
    // The request passes an axi_clk flop and then a clk flop, so the core
    // reset follows the first axi_clk edge after the request by one edge
    core_active = core_aligned;
    core_aligned = core_seen;
    if (axi_clk)
      core_seen = core_stage2;
    core_stage2 = core_stage1;
    core_stage1 = rst_n;
    if (!was_active) begin
      core_reset_edges++;
      core_active_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_active_edges++;
    end

    // Step the timebase mirror
    if (!was_active) begin
      tick_phase = 0;
      tb_div = 127;
    end else begin
      tick_phase++;
      if (tick_phase > tb_div) begin
        tick_phase = 0;
        tick++;
      end
    end

    // Hold the model in reset
    if (!was_active && checking) begin
      if (core_reset_edges == 1)
        reset_quad_state();
      check_reset_outputs();
    end

    // Check the buffer read bus
    if (rbus_quiet > 0) begin
      rbus_quiet--;
    end else if (checking) begin
      if (rbus_out !== rbus_history[2])
        model_error($sformatf("rbus_out %072h, expected %072h", rbus_out, rbus_history[2]));
      rbus_checked++;
    end
    if (!rst_n || !was_active)
      rbus_quiet = 6;
    rbus_history[2] = rbus_history[1];
    rbus_history[1] = rbus_history[0];
    rbus_history[0] = rbus_in;
    rbus_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // Check scan outputs
    // The RTL drives them low, but in the layout each follows the last flop
    // of its chain, so only a known value is required in function mode
    if (checking && $isunknown(scan_out))
      model_error($sformatf("scan_out %04h is unknown", scan_out));

    for (int q = 0; q < 4; q++) begin
      if (was_active && checking) begin
        monitor_quad(q);
        check_status_flags(q);
      end
      drive_quad(q, was_active && core_active && rst_n && checking);
    end
  end

  // Outputs that must stay low while the core is in reset
  function automatic void check_reset_outputs();
    if (core_reset_edges < 1)
      return;
    for (int q = 0; q < 4; q++) begin
      if (hdr_in_ready[q] !== 1'b0 || hdr_out_valid[q] !== 1'b0 || deq_cmd_credit[q] !== 1'b0 ||
          deq_rsp_valid[q] !== 1'b0 || deq_stat_valid[q] !== 1'b0 || dsc_valid[q] !== 1'b0)
        model_error($sformatf("quad %0d: output active in core reset (ready %b out %b credit %b rsp %b stat %b dsc %b)",
                              q, hdr_in_ready[q], hdr_out_valid[q], deq_cmd_credit[q], deq_rsp_valid[q],
                              deq_stat_valid[q], dsc_valid[q]));
    end
  endfunction

  // Forget every transfer lost in a core reset
  function automatic void reset_quad_state();
    for (int q = 0; q < 4; q++) begin
      quads[q].reset();
      header_have[q] = 0;
      command_fifo[q].delete();
      east_events[q].delete();
      command_credits[q] = 0;
      credits_owed[q] = 0;
      initial_credits[q] = 0;
      done_list[q].delete();
      discard_outstanding[q] = 0;
      discard_return[q].delete();
      stamp_inject_next[q] = 0;
      link_inject_next[q] = 0;
      for (int n = 0; n < 16; n++) begin
        outstanding[q][n] = 0;
        status_flag[q][n] = 0;
        scheduler_stopped[q][n] = 0;
        empty_since[q][n] = -1;
      end
    end
    tick = 0;
    tb_div_changed = 0;
    core_reset_count++;
    core_reset_cycle = cycle;
    routes.inject[0] = 0;
    routes.inject[1] = 0;
    routes.inject[2] = 0;
  endfunction

  // Sample one quad's outputs
  function automatic void monitor_quad(int q);
    packet_record record;
    command_t command;

    // Name each unknown handshake output, testing all six at once first
    if ($isunknown({hdr_in_ready[q], hdr_out_valid[q], deq_cmd_credit[q], deq_rsp_valid[q], deq_stat_valid[q],
                    dsc_valid[q]})) begin
      check_known(hdr_in_ready[q] === 1'b0 || hdr_in_ready[q] === 1'b1, "hdr_in_ready", q);
      check_known(hdr_out_valid[q] === 1'b0 || hdr_out_valid[q] === 1'b1, "hdr_out_valid", q);
      check_known(deq_cmd_credit[q] === 1'b0 || deq_cmd_credit[q] === 1'b1, "deq_cmd_credit", q);
      check_known(deq_rsp_valid[q] === 1'b0 || deq_rsp_valid[q] === 1'b1, "deq_rsp_valid", q);
      check_known(deq_stat_valid[q] === 1'b0 || deq_stat_valid[q] === 1'b1, "deq_stat_valid", q);
      check_known(dsc_valid[q] === 1'b0 || dsc_valid[q] === 1'b1, "dsc_valid", q);
    end

    // Header offered and accepted
    if (hdr_in_valid[q])
      offered_cycles[q]++;
    if (hdr_in_valid[q] && hdr_in_ready[q] === 1'b1) begin
      if (header_queued[q] && hdr_in_data[q] !== header_queue[q][0])
        model_error($sformatf("quad %0d: accepted %010h while the directed header %010h waits", q, hdr_in_data[q],
                              header_queue[q][0]));
      if (header_queued[q] && hdr_in_data[q][35:9] == MARKER_FIELDS)
        markers_accepted[q]++;
      record = quads[q].accept_header(hdr_in_data[q], cycle, tick);
      if (stamp_inject_next[q]) begin
        record.stamp_bad = 1;
        stamp_inject_next[q] = 0;
      end
      if (link_inject_next[q] != 0) begin
        record.link_error = link_inject_next[q];
        link_inject_next[q] = 0;
      end
      last_record[q] = record;
      header_have[q] = 0;
      if (header_queued[q])
        void'(header_queue[q].pop_front());
      header_queued[q] = 0;
    end

    // Header response
    if (hdr_out_valid[q] === 1'b1 && hdr_out_ready[q]) begin
      if ($isunknown(hdr_out_data[q]))
        model_error($sformatf("quad %0d: header response %05h has unknown bits", q, hdr_out_data[q]));
      quads[q].header_response(hdr_out_data[q], cycle);
      if (hdr_out_data[q][19])
        accepted_total++;
      else
        refused_total++;
    end

    // Dequeue response
    if (deq_rsp_valid[q] === 1'b1) begin
      if (command_fifo[q].size() == 0) begin
        model_error($sformatf("quad %0d: dequeue response %07h without a command", q, deq_rsp_data[q]));
      end else if ($isunknown(deq_rsp_data[q])) begin
        model_error($sformatf("quad %0d: dequeue response %07h has unknown bits", q, deq_rsp_data[q]));
      end else begin
        command = command_fifo[q].pop_front();
        outstanding[q][command.queue]--;
        east_events[q].push_back('{discard: 0, command: command, data: deq_rsp_data[q], tick: tick, cycle: cycle});
      end
    end

    // Status event
    if (deq_stat_valid[q] === 1'b1) begin
      if ($isunknown({deq_stat_queue[q], deq_stat_nonempty[q]}))
        model_error($sformatf("quad %0d: status event has unknown bits", q));
      else if (status_flag[q][deq_stat_queue[q]] == deq_stat_nonempty[q])
        model_error($sformatf("quad %0d: status event queue %0d nonempty %0d repeats the last event", q,
                              deq_stat_queue[q], deq_stat_nonempty[q]));
      status_flag[q][deq_stat_queue[q]] = deq_stat_nonempty[q];
    end

    // Discard report
    if (dsc_valid[q] === 1'b1) begin
      if (discard_outstanding[q] == 0) begin
        model_error($sformatf("quad %0d: discard %04h without a credit", q, dsc_data[q]));
      end else if ($isunknown(dsc_data[q])) begin
        model_error($sformatf("quad %0d: discard %04h has unknown bits", q, dsc_data[q]));
      end else begin
        discard_outstanding[q]--;
        if (discard_auto[q])
          discard_return[q].push_back(cycle + discard_delay);
        east_events[q].push_back('{discard: 1, command: command, data: dsc_data[q], tick: tick, cycle: cycle});
      end
    end
    process_east_events(q);

    // Command credit
    if (deq_cmd_credit[q] === 1'b1) begin
      if (credits_owed[q] > 0) begin
        credits_owed[q]--;
        command_credits[q]++;
      end else if (initial_credits[q] < 4) begin
        initial_credits[q]++;
        command_credits[q]++;
      end else begin
        model_error($sformatf("quad %0d: command credit beyond the four granted", q));
      end
    end
  endfunction

  // Descriptor named by an east event, or -1 when it names none
  function automatic int east_desc(east_event_t event_item);
    if (event_item.discard)
      return event_item.data[8:0];
    if (event_item.data[27:26] == 0 || event_item.data[27:26] == 2)
      return event_item.data[8:0];
    return -1;
  endfunction

  // Apply east events in order, holding each until the header response has named its descriptor
  function automatic void process_east_events(int q);
    east_event_t event_item;
    int desc;
    int status;
    while (east_events[q].size() > 0) begin
      event_item = east_events[q][0];
      desc = east_desc(event_item);
      if (desc >= 0 && quads[q].owner[desc] == OWN_FREE) begin
        if (cycle - event_item.cycle > 3000)
          model_error($sformatf("quad %0d: east event %07h names descriptor %0d, which no header response gave",
                                q, event_item.data, desc));
        else
          return;
      end
      void'(east_events[q].pop_front());
      if (event_item.discard) begin
        quads[q].discard_report(event_item.data[15:0], event_item.tick, event_item.cycle);
        if (event_item.data[15:13] < 4)
          discard_seen[q][event_item.data[15:13]]++;
        last_discard[q] = event_item.data[15:0];
        continue;
      end
      status = event_item.data[27:26];
      quads[q].dequeue_response(event_item.command.queue, event_item.data, event_item.command.frontier,
                                event_item.command.issued, event_item.command.settle, event_item.tick,
                                event_item.cycle);
      response_status_count[q][status]++;
      if (status == 3)
        scheduler_stopped[q][event_item.command.queue] = 1;
      last_response[q] = event_item.data;
      if (status == 0 || status == 2)
        done_list[q].push_back('{desc: desc, due: cycle + $urandom_range(done_delay_max, done_delay_min)});
      if (drain_mode && status != 0 && status != 2)
        drain_empty[q][event_item.command.queue] = 1;
    end
  endfunction

  // A queue that the model holds empty must be reported empty within 20 cycles
  function automatic void check_status_flags(int q);
    quad_model model;
    model = quads[q];
    for (int n = 0; n < 16; n++) begin
      if (model.queue[n].size() > 0 || model.stopped[n]) begin
        empty_since[q][n] = -1;
      end else if (empty_since[q][n] < 0) begin
        empty_since[q][n] = cycle;
      end else if (status_flag[q][n] && cycle - empty_since[q][n] == 24) begin
        model_error($sformatf("quad %0d queue %0d: empty since cycle %0d, last status event still non-empty", q, n,
                              empty_since[q][n]));
      end
    end
  endfunction

  // Pick the next queue for the scheduler from its status flags
  function automatic int scheduler_pick(int q);
    int n;
    for (int i = 0; i < 16; i++) begin
      n = (scheduler_pointer[q] + i) % 16;
      if (drain_mode) begin
        if (!drain_empty[q][n] && outstanding[q][n] == 0) begin
          scheduler_pointer[q] = (n + 1) % 16;
          return n;
        end
      end else if (status_flag[q][n] && outstanding[q][n] < 2 && !scheduler_stopped[q][n]) begin
        scheduler_pointer[q] = (n + 1) % 16;
        return n;
      end
    end
    return -1;
  endfunction

  // Drive one quad's inputs for the next cycle
  function automatic void drive_quad(int q, bit active);
    int n;
    bit [39:0] header;
    done_t done;

    if (!active) begin
      hdr_in_valid[q] <= 0;
      hdr_out_ready[q] <= 0;
      deq_cmd_valid[q] <= 0;
      deq_done_valid[q] <= 0;
      dsc_credit[q] <= 0;
      header_have[q] = 0;
      header_queued[q] = 0;
      return;
    end

    // Offer a header. A directed header leaves its queue only when it is the one accepted, because it may
    // be queued while a random header is already offered
    if (!header_have[q]) begin
      header_queued[q] = header_queue[q].size() > 0;
      if (header_queue[q].size() > 0) begin
        header_have[q] = 1;
        hdr_in_data[q] <= header_queue[q][0];
      end else if (header_auto[q] && $urandom_range(99) < header_rate &&
                   (header_period == 0 || cycle % header_period == 0)) begin
        header_have[q] = 1;
        header = random_header(q);
        hdr_in_data[q] <= header;
      end
    end
    hdr_in_valid[q] <= header_have[q];
    hdr_out_ready[q] <= $urandom_range(99) < out_ready_rate;

    // Send a dequeue command
    deq_cmd_valid[q] <= 0;
    if (command_credits[q] > 0) begin
      n = -1;
      if (command_queue[q].size() > 0)
        n = command_queue[q].pop_front();
      else if (scheduler_auto[q] || drain_mode)
        n = scheduler_pick(q);
      if (n >= 0) begin
        deq_cmd_valid[q] <= 1;
        deq_cmd_queue[q] <= 4'(n);
        command_credits[q]--;
        credits_owed[q]++;
        outstanding[q][n]++;
        command_fifo[q].push_back('{queue: n, frontier: quads[q].queue_frontier[n], issued: cycle,
                                     settle: enqueue_settle});
      end
    end

    // Report a done packet
    deq_done_valid[q] <= 0;
    if (!done_hold[q] && done_list[q].size() > 0) begin
      for (int i = 0; i < done_list[q].size(); i++) begin
        if (done_list[q][i].due <= cycle) begin
          done = done_list[q][i];
          done_list[q].delete(i);
          deq_done_valid[q] <= 1;
          deq_done_desc[q] <= 9'(done.desc);
          if (quads[q].owner[done.desc] != OWN_FLIGHT)
            model_error($sformatf("quad %0d: bench reports descriptor %0d that is not in flight", q, done.desc));
          quads[q].release_desc(done.desc, cycle);
          break;
        end
      end
    end

    // Grant a discard credit
    dsc_credit[q] <= 0;
    if (discard_auto[q] && discard_outstanding[q] + discard_return[q].size() < 8)
      discard_return[q].push_back(cycle);
    if (discard_outstanding[q] < 8) begin
      if (discard_grants[q] > 0) begin
        discard_grants[q]--;
        discard_outstanding[q]++;
        dsc_credit[q] <= 1;
      end else if (discard_auto[q] && discard_return[q].size() > 0 && discard_return[q][0] <= cycle) begin
        void'(discard_return[q].pop_front());
        discard_outstanding[q]++;
        dsc_credit[q] <= 1;
      end
    end
  endfunction

  // Start the run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "queues";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.503;
    half_high_ns = $floor(period_ns * 500.0) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    void'($urandom(seed));
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    clear_bench_state();
    routes = new();
    for (int q = 0; q < 4; q++)
      quads[q] = new(q, routes);
    init_inputs();
    run_tests(test_name);
    finish_run();
  end

endmodule
