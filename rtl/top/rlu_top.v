// Route lookup top

module rlu_top (
  input  wire         clk,
  input  wire         axi_clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,
  input  wire         hdr0_in_valid,
  output wire         hdr0_in_ready,
  input  wire [39:0]  hdr0_in_data,
  output wire         hdr0_out_valid,
  input  wire         hdr0_out_ready,
  output wire [19:0]  hdr0_out_data,
  input  wire         hdr1_in_valid,
  output wire         hdr1_in_ready,
  input  wire [39:0]  hdr1_in_data,
  output wire         hdr1_out_valid,
  input  wire         hdr1_out_ready,
  output wire [19:0]  hdr1_out_data,
  input  wire         hdr2_in_valid,
  output wire         hdr2_in_ready,
  input  wire [39:0]  hdr2_in_data,
  output wire         hdr2_out_valid,
  input  wire         hdr2_out_ready,
  output wire [19:0]  hdr2_out_data,
  input  wire         hdr3_in_valid,
  output wire         hdr3_in_ready,
  input  wire [39:0]  hdr3_in_data,
  output wire         hdr3_out_valid,
  input  wire         hdr3_out_ready,
  output wire [19:0]  hdr3_out_data,
  input  wire         deq0_cmd_valid,
  input  wire [3:0]   deq0_cmd_queue,
  output wire         deq0_cmd_credit,
  output wire         deq0_rsp_valid,
  output wire [27:0]  deq0_rsp_data,
  output wire         deq0_stat_valid,
  output wire [3:0]   deq0_stat_queue,
  output wire         deq0_stat_nonempty,
  input  wire         deq0_done_valid,
  input  wire [8:0]   deq0_done_desc,
  output wire         dsc0_valid,
  output wire [15:0]  dsc0_data,
  input  wire         dsc0_credit,
  input  wire         deq1_cmd_valid,
  input  wire [3:0]   deq1_cmd_queue,
  output wire         deq1_cmd_credit,
  output wire         deq1_rsp_valid,
  output wire [27:0]  deq1_rsp_data,
  output wire         deq1_stat_valid,
  output wire [3:0]   deq1_stat_queue,
  output wire         deq1_stat_nonempty,
  input  wire         deq1_done_valid,
  input  wire [8:0]   deq1_done_desc,
  output wire         dsc1_valid,
  output wire [15:0]  dsc1_data,
  input  wire         dsc1_credit,
  input  wire         deq2_cmd_valid,
  input  wire [3:0]   deq2_cmd_queue,
  output wire         deq2_cmd_credit,
  output wire         deq2_rsp_valid,
  output wire [27:0]  deq2_rsp_data,
  output wire         deq2_stat_valid,
  output wire [3:0]   deq2_stat_queue,
  output wire         deq2_stat_nonempty,
  input  wire         deq2_done_valid,
  input  wire [8:0]   deq2_done_desc,
  output wire         dsc2_valid,
  output wire [15:0]  dsc2_data,
  input  wire         dsc2_credit,
  input  wire         deq3_cmd_valid,
  input  wire [3:0]   deq3_cmd_queue,
  output wire         deq3_cmd_credit,
  output wire         deq3_rsp_valid,
  output wire [27:0]  deq3_rsp_data,
  output wire         deq3_stat_valid,
  output wire [3:0]   deq3_stat_queue,
  output wire         deq3_stat_nonempty,
  input  wire         deq3_done_valid,
  input  wire [8:0]   deq3_done_desc,
  output wire         dsc3_valid,
  output wire [15:0]  dsc3_data,
  input  wire         dsc3_credit,
  input  wire [287:0] rbus_in,
  output wire [287:0] rbus_out,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [15:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [15:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  input  wire         scan_en,
  input  wire         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [14:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [14:0]  scan_out
);

  // Each synchronized reset is also read as data, by the other domain's
  // logic and by the request numbers, which take their reset values through
  // the D input
  // verilator lint_off SYNCASYNCNET
  wire         core_request_n;
  wire         core_rst_n;
  wire         slave_rst_n;
  // verilator lint_on SYNCASYNCNET
  wire [3:0]   lkq_valid;
  wire [3:0]   lkq_ready;
  wire [63:0]  lkq_id;
  wire [15:0]  lkq_tag;
  wire [3:0]   lkr_valid;
  wire [15:0]  lkr_tag;
  wire [15:0]  lkr_port;
  wire [7:0]   lkr_status;
  wire [14:0]  tb_time;
  wire [6:0]   tb_div;
  wire [3:0]   cfg_req_valid;
  wire         cfg_req_write;
  wire [7:0]   cfg_req_addr;
  wire [31:0]  cfg_req_wdata;
  wire [3:0]   cfg_rsp_valid;
  wire [127:0] cfg_rsp_rdata;
  wire         request_number;
  wire         request_write;
  wire [15:0]  request_addr;
  wire [31:0]  request_wdata;
  wire         response_number;
  wire         response_error;
  wire [31:0]  response_rdata;
  wire         table_go;
  wire         table_write;
  wire         table_level1;
  wire [9:0]   table_index;
  wire [14:0]  table_entry;
  wire [2:0]   table_parity;
  wire         table_read_valid;
  wire [31:0]  table_rdata;
  wire         table_done;
  wire [1:0]   lookup_started;
  wire         error_valid;
  wire [1:0]   error_source;
  wire [9:0]   error_index;
  wire [287:0] rbus_stage1;
  wire [287:0] rbus_stage2;

  // Reset synchronizers
  rlu_core_reset u_core_reset (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .request_n (core_request_n),
    .rst_n_out (core_rst_n)
  );

  rlu_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (slave_rst_n)
  );

  // Port-quad partitions
  rlu_quad u_quad0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hdr_in_valid      (hdr0_in_valid),
    .hdr_in_ready      (hdr0_in_ready),
    .hdr_in_data       (hdr0_in_data),
    .hdr_out_valid     (hdr0_out_valid),
    .hdr_out_ready     (hdr0_out_ready),
    .hdr_out_data      (hdr0_out_data),
    .lkq_valid         (lkq_valid[0]),
    .lkq_ready         (lkq_ready[0]),
    .lkq_id            (lkq_id[15:0]),
    .lkq_tag           (lkq_tag[3:0]),
    .lkr_valid         (lkr_valid[0]),
    .lkr_tag           (lkr_tag[3:0]),
    .lkr_port          (lkr_port[3:0]),
    .lkr_status        (lkr_status[1:0]),
    .deq_cmd_valid     (deq0_cmd_valid),
    .deq_cmd_queue     (deq0_cmd_queue),
    .deq_cmd_credit    (deq0_cmd_credit),
    .deq_rsp_valid     (deq0_rsp_valid),
    .deq_rsp_data      (deq0_rsp_data),
    .deq_stat_valid    (deq0_stat_valid),
    .deq_stat_queue    (deq0_stat_queue),
    .deq_stat_nonempty (deq0_stat_nonempty),
    .deq_done_valid    (deq0_done_valid),
    .deq_done_desc     (deq0_done_desc),
    .dsc_valid         (dsc0_valid),
    .dsc_data          (dsc0_data),
    .dsc_credit        (dsc0_credit),
    .tb_time           (tb_time),
    .cfg_req_valid     (cfg_req_valid[0]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid[0]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[31:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:3]),
    .scan_out          (scan_out[5:3])
  );

  rlu_quad u_quad1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hdr_in_valid      (hdr1_in_valid),
    .hdr_in_ready      (hdr1_in_ready),
    .hdr_in_data       (hdr1_in_data),
    .hdr_out_valid     (hdr1_out_valid),
    .hdr_out_ready     (hdr1_out_ready),
    .hdr_out_data      (hdr1_out_data),
    .lkq_valid         (lkq_valid[1]),
    .lkq_ready         (lkq_ready[1]),
    .lkq_id            (lkq_id[31:16]),
    .lkq_tag           (lkq_tag[7:4]),
    .lkr_valid         (lkr_valid[1]),
    .lkr_tag           (lkr_tag[7:4]),
    .lkr_port          (lkr_port[7:4]),
    .lkr_status        (lkr_status[3:2]),
    .deq_cmd_valid     (deq1_cmd_valid),
    .deq_cmd_queue     (deq1_cmd_queue),
    .deq_cmd_credit    (deq1_cmd_credit),
    .deq_rsp_valid     (deq1_rsp_valid),
    .deq_rsp_data      (deq1_rsp_data),
    .deq_stat_valid    (deq1_stat_valid),
    .deq_stat_queue    (deq1_stat_queue),
    .deq_stat_nonempty (deq1_stat_nonempty),
    .deq_done_valid    (deq1_done_valid),
    .deq_done_desc     (deq1_done_desc),
    .dsc_valid         (dsc1_valid),
    .dsc_data          (dsc1_data),
    .dsc_credit        (dsc1_credit),
    .tb_time           (tb_time),
    .cfg_req_valid     (cfg_req_valid[1]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid[1]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[63:32]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[8:6]),
    .scan_out          (scan_out[8:6])
  );

  rlu_quad u_quad2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hdr_in_valid      (hdr2_in_valid),
    .hdr_in_ready      (hdr2_in_ready),
    .hdr_in_data       (hdr2_in_data),
    .hdr_out_valid     (hdr2_out_valid),
    .hdr_out_ready     (hdr2_out_ready),
    .hdr_out_data      (hdr2_out_data),
    .lkq_valid         (lkq_valid[2]),
    .lkq_ready         (lkq_ready[2]),
    .lkq_id            (lkq_id[47:32]),
    .lkq_tag           (lkq_tag[11:8]),
    .lkr_valid         (lkr_valid[2]),
    .lkr_tag           (lkr_tag[11:8]),
    .lkr_port          (lkr_port[11:8]),
    .lkr_status        (lkr_status[5:4]),
    .deq_cmd_valid     (deq2_cmd_valid),
    .deq_cmd_queue     (deq2_cmd_queue),
    .deq_cmd_credit    (deq2_cmd_credit),
    .deq_rsp_valid     (deq2_rsp_valid),
    .deq_rsp_data      (deq2_rsp_data),
    .deq_stat_valid    (deq2_stat_valid),
    .deq_stat_queue    (deq2_stat_queue),
    .deq_stat_nonempty (deq2_stat_nonempty),
    .deq_done_valid    (deq2_done_valid),
    .deq_done_desc     (deq2_done_desc),
    .dsc_valid         (dsc2_valid),
    .dsc_data          (dsc2_data),
    .dsc_credit        (dsc2_credit),
    .tb_time           (tb_time),
    .cfg_req_valid     (cfg_req_valid[2]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid[2]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[95:64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:9]),
    .scan_out          (scan_out[11:9])
  );

  rlu_quad u_quad3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hdr_in_valid      (hdr3_in_valid),
    .hdr_in_ready      (hdr3_in_ready),
    .hdr_in_data       (hdr3_in_data),
    .hdr_out_valid     (hdr3_out_valid),
    .hdr_out_ready     (hdr3_out_ready),
    .hdr_out_data      (hdr3_out_data),
    .lkq_valid         (lkq_valid[3]),
    .lkq_ready         (lkq_ready[3]),
    .lkq_id            (lkq_id[63:48]),
    .lkq_tag           (lkq_tag[15:12]),
    .lkr_valid         (lkr_valid[3]),
    .lkr_tag           (lkr_tag[15:12]),
    .lkr_port          (lkr_port[15:12]),
    .lkr_status        (lkr_status[7:6]),
    .deq_cmd_valid     (deq3_cmd_valid),
    .deq_cmd_queue     (deq3_cmd_queue),
    .deq_cmd_credit    (deq3_cmd_credit),
    .deq_rsp_valid     (deq3_rsp_valid),
    .deq_rsp_data      (deq3_rsp_data),
    .deq_stat_valid    (deq3_stat_valid),
    .deq_stat_queue    (deq3_stat_queue),
    .deq_stat_nonempty (deq3_stat_nonempty),
    .deq_done_valid    (deq3_done_valid),
    .deq_done_desc     (deq3_done_desc),
    .dsc_valid         (dsc3_valid),
    .dsc_data          (dsc3_data),
    .dsc_credit        (dsc3_credit),
    .tb_time           (tb_time),
    .cfg_req_valid     (cfg_req_valid[3]),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid[3]),
    .cfg_rsp_rdata     (cfg_rsp_rdata[127:96]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[14:12]),
    .scan_out          (scan_out[14:12])
  );

  // Route lookup
  rlu_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lkq_valid        (lkq_valid),
    .lkq_ready        (lkq_ready),
    .lkq_id           (lkq_id),
    .lkq_tag          (lkq_tag),
    .lkr_valid        (lkr_valid),
    .lkr_tag          (lkr_tag),
    .lkr_port         (lkr_port),
    .lkr_status       (lkr_status),
    .table_go         (table_go),
    .table_write      (table_write),
    .table_level1     (table_level1),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_parity     (table_parity),
    .table_read_valid (table_read_valid),
    .table_rdata      (table_rdata),
    .table_done       (table_done),
    .lookup_started   (lookup_started),
    .error_valid      (error_valid),
    .error_source     (error_source),
    .error_index      (error_index)
  );

  // Timebase
  rlu_timebase u_timebase (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .tb_div  (tb_div),
    .tb_time (tb_time)
  );

  // Register block
  rlu_register_block u_register_block (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slave_reset_n    (slave_rst_n),
    .scan_en          (scan_en),
    .request_number   (request_number),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .response_number  (response_number),
    .response_error   (response_error),
    .response_rdata   (response_rdata),
    .tb_time          (tb_time),
    .tb_div           (tb_div),
    .lookup_started   (lookup_started),
    .error_valid      (error_valid),
    .error_source     (error_source),
    .error_index      (error_index),
    .table_go         (table_go),
    .table_write      (table_write),
    .table_level1     (table_level1),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_parity     (table_parity),
    .table_read_valid (table_read_valid),
    .table_rdata      (table_rdata),
    .table_done       (table_done),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_rdata    (cfg_rsp_rdata)
  );

  // AXI4-Lite slave
  rlu_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset_n     (slave_rst_n),
    .core_reset_n    (core_rst_n),
    .core_request_n  (core_request_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request_number  (request_number),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_number (response_number),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // Packet buffer read bus
  rlu_rbus_station u_rbus_station1 (
    .clk     (clk),
    .bus_in  (rbus_in),
    .bus_out (rbus_stage1)
  );

  rlu_rbus_station u_rbus_station2 (
    .clk     (clk),
    .bus_in  (rbus_stage1),
    .bus_out (rbus_stage2)
  );

  rlu_rbus_station u_rbus_station3 (
    .clk     (clk),
    .bus_in  (rbus_stage2),
    .bus_out (rbus_out)
  );

  // Top scan chains
  // The chains are stitched in the layout, so the top's own outputs are
  // driven low here and its chain inputs are left open
  assign scan_out[2:0] = 3'b000;

endmodule
