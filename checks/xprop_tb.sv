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
  always @(posedge clk) begin
    cycle++;
    if (cycle > 3000) begin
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
      $error("traffic incomplete: %0d of 4 header responses, %0d of 4 dequeue responses", headers_answered,
             responses_seen);
    for (int q = 0; q < 4; q++)
      if (credits_seen[q] != 5)
        $error("quad %0d: %0d command credits seen, expected 4 after reset and 1 for the command", q,
               credits_seen[q]);
    if (unknown_control == 0 && unknown_payload == 0)
      $display("XPROP PASS: %0d cycles, %0d control output samples, none unknown", cycle, checks);
    else
      $display("XPROP FAIL: %0d unknown control samples, %0d unknown payloads under a valid", unknown_control,
               unknown_payload);
    $finish;
  end

endmodule
