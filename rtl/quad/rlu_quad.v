// Port-quad partition

module rlu_quad (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        hdr_in_valid,
  output wire        hdr_in_ready,
  input  wire [39:0] hdr_in_data,
  output wire        hdr_out_valid,
  input  wire        hdr_out_ready,
  output wire [19:0] hdr_out_data,

  output wire        lkq_valid,
  input  wire        lkq_ready,
  output wire [15:0] lkq_id,
  output wire [3:0]  lkq_tag,
  input  wire        lkr_valid,
  input  wire [3:0]  lkr_tag,
  input  wire [3:0]  lkr_port,
  input  wire [1:0]  lkr_status,

  input  wire        deq_cmd_valid,
  input  wire [3:0]  deq_cmd_queue,
  output wire        deq_cmd_credit,
  output wire        deq_rsp_valid,
  output wire [27:0] deq_rsp_data,
  output wire        deq_stat_valid,
  output wire [3:0]  deq_stat_queue,
  output wire        deq_stat_nonempty,
  input  wire        deq_done_valid,
  input  wire [8:0]  deq_done_desc,

  output wire        dsc_valid,
  output wire [15:0] dsc_data,
  input  wire        dsc_credit,

  input  wire [14:0] tb_time,

  input  wire        cfg_req_valid,
  input  wire        cfg_req_write,
  input  wire [7:0]  cfg_req_addr,
  input  wire [31:0] cfg_req_wdata,
  output wire        cfg_rsp_valid,
  output wire [31:0] cfg_rsp_rdata,

  input  wire        scan_en,
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [2:0]  scan_out
);

  // Lookups outstanding at most, 4 to 12
  // Set to 12, the value whose synthesized size comes nearest the planned
  // 14,000 cells (9,087 at 4, 9,474 at 8, 9,857 at 12)
  localparam INFLIGHT = 12;

  // Chains are stitched in the layout
  assign scan_out = 3'b000;

  // Allocation
  wire       alloc_valid;
  wire [8:0] alloc_desc;
  wire       alloc_refuse;
  wire       alloc_take;

  // Lookup queue
  wire        lookup_room;
  wire        lookup_push;
  wire [8:0]  lookup_desc;
  wire [3:0]  lookup_queue;
  wire [3:0]  lookup_type;
  wire [6:0]  lookup_length;
  wire [15:0] lookup_id;

  wire       retire_valid;
  wire [8:0] retire_desc;
  wire [3:0] retire_queue;
  wire [3:0] retire_type;
  wire [6:0] retire_length;
  wire [3:0] retire_port;
  wire [1:0] retire_status;
  wire       retire_take;

  // Timestamps
  wire       stamp_write;
  wire [8:0] stamp_desc;
  wire       ts_en;
  wire       ts_write;
  wire [8:0] ts_addr;
  wire [15:0] ts_wdata;
  wire [15:0] ts_rdata;

  // Enqueue
  wire        enq_discard_valid;
  wire [15:0] enq_discard_data;
  wire        enq_discard_ready;
  wire        enq_valid;
  wire [3:0]  enq_queue;
  wire [8:0]  enq_desc;
  wire [14:0] enq_fields;
  wire        enq_meet;
  wire [8:0]  enq_tail;
  wire [14:0] enq_tail_fields;
  wire        enq_pending_valid;
  wire [3:0]  enq_pending_queue;

  // Link writes and reads
  wire        write_room;
  wire        write_a_valid;
  wire [8:0]  write_a_addr;
  wire [31:0] write_a_word;
  wire        write_b_valid;
  wire [8:0]  write_b_addr;
  wire [31:0] write_b_word;
  wire        free_write_valid;
  wire [8:0]  free_write_addr;
  wire [31:0] free_write_word;
  wire        remove_req;
  wire [8:0]  remove_addr;
  wire        remove_grant;
  wire        remove_port;
  wire        pop_req;
  wire [8:0]  pop_addr;
  wire        pop_grant;
  wire        pop_port;
  wire        inspect_req;
  wire [8:0]  inspect_addr;
  wire        inspect_grant;
  wire        inspect_port;

  wire        sram_a_en;
  wire        sram_a_write;
  wire [8:0]  sram_a_addr;
  wire [31:0] sram_a_wdata;
  wire [31:0] sram_a_rdata;
  wire        sram_b_en;
  wire        sram_b_write;
  wire [8:0]  sram_b_addr;
  wire [31:0] sram_b_wdata;
  wire [31:0] sram_b_rdata;

  wire [25:0] read_a_data;
  wire        read_a_corrected;
  wire        read_a_uncorrectable;
  wire [25:0] read_b_data;
  wire        read_b_corrected;
  wire        read_b_uncorrectable;

  // Queue state ports
  wire [3:0]   start_queue;
  wire [8:0]   start_head;
  wire         start_nonempty;
  wire         start_busy;
  wire         start_stopped;
  wire         start_valid;
  wire         commit_valid;
  wire [3:0]   commit_queue;
  wire [8:0]   commit_next;
  wire         commit_uncorrectable;
  wire [3:0]   scan_queue;
  wire [8:0]   scan_head;
  wire         scan_nonempty;
  wire         scan_stopped;
  wire         scan_expired;
  wire         scan_expired_parity;
  wire         expire_set;
  wire [3:0]   expire_queue;
  wire         expire_parity;
  wire [15:0]  head_change;
  wire [15:0]  queue_nonempty;
  wire [15:0]  queue_stopped;
  wire [159:0] depth_flat;

  // Purge and discard
  wire        purge_valid;
  wire [3:0]  purge_queue;
  wire [8:0]  purge_desc;
  wire        purge_parity;
  wire        purge_stale;
  wire        purge_start;
  wire        purge_drop;
  wire        purge_finish;
  wire        purge_release;
  wire        purge_busy;
  wire        reserve;
  wire        credit_available;
  wire        report_valid;
  wire [15:0] report_data;
  wire        discard_free;
  wire [8:0]  discard_desc;
  wire        free_room;

  // Registers and events
  wire [55:0] ttl_flat;
  wire [5:0]  inject_mask;
  wire        inject_link;
  wire        inject_stamp;
  wire        inject_enq_used;
  wire        inject_free_used;
  wire        inject_stamp_used;
  wire        free_stopped;
  wire [9:0]  free_count;
  wire        count_accept;
  wire        count_refuse;
  wire        count_dequeued;
  wire        count_purged;
  wire        remove_corrected;
  wire        pop_corrected;
  wire        stamp_error;

  rlu_quad_header u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_ready  (hdr_in_ready),
    .hdr_in_data   (hdr_in_data),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_ready (hdr_out_ready),
    .hdr_out_data  (hdr_out_data),
    .alloc_valid   (alloc_valid),
    .alloc_desc    (alloc_desc),
    .alloc_refuse  (alloc_refuse),
    .alloc_take    (alloc_take),
    .lookup_room   (lookup_room),
    .lookup_push   (lookup_push),
    .lookup_desc   (lookup_desc),
    .lookup_queue  (lookup_queue),
    .lookup_type   (lookup_type),
    .lookup_length (lookup_length),
    .lookup_id     (lookup_id),
    .stamp_write   (stamp_write),
    .stamp_desc    (stamp_desc),
    .count_accept  (count_accept),
    .count_refuse  (count_refuse)
  );

  rlu_quad_lookup #(
    .INFLIGHT (INFLIGHT)
  ) u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (lookup_push),
    .push_desc     (lookup_desc),
    .push_queue    (lookup_queue),
    .push_type     (lookup_type),
    .push_length   (lookup_length),
    .push_id       (lookup_id),
    .room          (lookup_room),
    .lkq_valid     (lkq_valid),
    .lkq_ready     (lkq_ready),
    .lkq_id        (lkq_id),
    .lkq_tag       (lkq_tag),
    .lkr_valid     (lkr_valid),
    .lkr_tag       (lkr_tag),
    .lkr_port      (lkr_port),
    .lkr_status    (lkr_status),
    .retire_valid  (retire_valid),
    .retire_desc   (retire_desc),
    .retire_queue  (retire_queue),
    .retire_type   (retire_type),
    .retire_length (retire_length),
    .retire_port   (retire_port),
    .retire_status (retire_status),
    .retire_take   (retire_take)
  );

  rlu_quad_enqueue u_enqueue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .retire_valid    (retire_valid),
    .retire_desc     (retire_desc),
    .retire_queue    (retire_queue),
    .retire_type     (retire_type),
    .retire_length   (retire_length),
    .retire_port     (retire_port),
    .retire_status   (retire_status),
    .retire_take     (retire_take),
    .queue_stopped   (queue_stopped),
    .discard_valid   (enq_discard_valid),
    .discard_data    (enq_discard_data),
    .discard_ready   (enq_discard_ready),
    .enq_valid       (enq_valid),
    .enq_queue       (enq_queue),
    .enq_desc        (enq_desc),
    .enq_fields      (enq_fields),
    .enq_meet        (enq_meet),
    .enq_tail        (enq_tail),
    .enq_tail_fields (enq_tail_fields),
    .pending_valid   (enq_pending_valid),
    .pending_queue   (enq_pending_queue),
    .write_room      (write_room),
    .write_a_valid   (write_a_valid),
    .write_a_addr    (write_a_addr),
    .write_a_word    (write_a_word),
    .write_b_valid   (write_b_valid),
    .write_b_addr    (write_b_addr),
    .write_b_word    (write_b_word),
    .inject_link     (inject_link),
    .inject_mask     (inject_mask),
    .inject_used     (inject_enq_used)
  );

  rlu_quad_queue_state u_queue_state (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .enq_valid            (enq_valid),
    .enq_queue            (enq_queue),
    .enq_desc             (enq_desc),
    .enq_fields           (enq_fields),
    .enq_meet             (enq_meet),
    .enq_tail             (enq_tail),
    .enq_tail_fields      (enq_tail_fields),
    .start_queue          (start_queue),
    .start_head           (start_head),
    .start_nonempty       (start_nonempty),
    .start_busy           (start_busy),
    .start_stopped        (start_stopped),
    .start_valid          (start_valid),
    .commit_valid         (commit_valid),
    .commit_queue         (commit_queue),
    .commit_next          (commit_next),
    .commit_uncorrectable (commit_uncorrectable),
    .scan_queue           (scan_queue),
    .scan_head            (scan_head),
    .scan_nonempty        (scan_nonempty),
    .scan_stopped         (scan_stopped),
    .scan_expired         (scan_expired),
    .scan_expired_parity  (scan_expired_parity),
    .expire_set           (expire_set),
    .expire_queue         (expire_queue),
    .expire_parity        (expire_parity),
    .head_change          (head_change),
    .nonempty             (queue_nonempty),
    .stopped              (queue_stopped),
    .depth_flat           (depth_flat)
  );

  rlu_quad_dequeue u_dequeue (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .deq_cmd_valid        (deq_cmd_valid),
    .deq_cmd_queue        (deq_cmd_queue),
    .deq_cmd_credit       (deq_cmd_credit),
    .deq_rsp_valid        (deq_rsp_valid),
    .deq_rsp_data         (deq_rsp_data),
    .purge_valid          (purge_valid),
    .purge_queue          (purge_queue),
    .purge_desc           (purge_desc),
    .purge_parity         (purge_parity),
    .purge_stale          (purge_stale),
    .purge_start          (purge_start),
    .purge_drop           (purge_drop),
    .purge_finish         (purge_finish),
    .purge_release        (purge_release),
    .start_queue          (start_queue),
    .start_head           (start_head),
    .start_nonempty       (start_nonempty),
    .start_busy           (start_busy),
    .start_stopped        (start_stopped),
    .start_valid          (start_valid),
    .enq_pending_valid    (enq_pending_valid),
    .enq_pending_queue    (enq_pending_queue),
    .free_room            (free_room),
    .remove_req           (remove_req),
    .remove_addr          (remove_addr),
    .remove_grant         (remove_grant),
    .remove_port          (remove_port),
    .read_a_data          (read_a_data),
    .read_a_corrected     (read_a_corrected),
    .read_a_uncorrectable (read_a_uncorrectable),
    .read_b_data          (read_b_data),
    .read_b_corrected     (read_b_corrected),
    .read_b_uncorrectable (read_b_uncorrectable),
    .commit_valid         (commit_valid),
    .commit_queue         (commit_queue),
    .commit_next          (commit_next),
    .commit_uncorrectable (commit_uncorrectable),
    .report_valid         (report_valid),
    .report_data          (report_data),
    .count_dequeued       (count_dequeued),
    .count_purged         (count_purged),
    .corrected_event      (remove_corrected)
  );

  rlu_quad_link_sched u_link_sched (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write_a_valid        (write_a_valid),
    .write_a_addr         (write_a_addr),
    .write_a_word         (write_a_word),
    .write_b_valid        (write_b_valid),
    .write_b_addr         (write_b_addr),
    .write_b_word         (write_b_word),
    .write_room           (write_room),
    .free_write_valid     (free_write_valid),
    .free_write_addr      (free_write_addr),
    .free_write_word      (free_write_word),
    .remove_req           (remove_req),
    .remove_addr          (remove_addr),
    .remove_grant         (remove_grant),
    .remove_port          (remove_port),
    .pop_req              (pop_req),
    .pop_addr             (pop_addr),
    .pop_grant            (pop_grant),
    .pop_port             (pop_port),
    .inspect_req          (inspect_req),
    .inspect_addr         (inspect_addr),
    .inspect_grant        (inspect_grant),
    .inspect_port         (inspect_port),
    .sram_a_en            (sram_a_en),
    .sram_a_write         (sram_a_write),
    .sram_a_addr          (sram_a_addr),
    .sram_a_wdata         (sram_a_wdata),
    .sram_a_rdata         (sram_a_rdata),
    .sram_b_en            (sram_b_en),
    .sram_b_write         (sram_b_write),
    .sram_b_addr          (sram_b_addr),
    .sram_b_wdata         (sram_b_wdata),
    .sram_b_rdata         (sram_b_rdata),
    .read_a_data          (read_a_data),
    .read_a_corrected     (read_a_corrected),
    .read_a_uncorrectable (read_a_uncorrectable),
    .read_b_data          (read_b_data),
    .read_b_corrected     (read_b_corrected),
    .read_b_uncorrectable (read_b_uncorrectable)
  );

  rlu_quad_free_list u_free_list (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .alloc_valid          (alloc_valid),
    .alloc_desc           (alloc_desc),
    .alloc_refuse         (alloc_refuse),
    .alloc_take           (alloc_take),
    .deq_done_valid       (deq_done_valid),
    .deq_done_desc        (deq_done_desc),
    .discard_free         (discard_free),
    .discard_desc         (discard_desc),
    .free_room            (free_room),
    .enq_write            (enq_valid),
    .inject_link          (inject_link),
    .inject_mask          (inject_mask),
    .inject_used          (inject_free_used),
    .free_write_valid     (free_write_valid),
    .free_write_addr      (free_write_addr),
    .free_write_word      (free_write_word),
    .pop_req              (pop_req),
    .pop_addr             (pop_addr),
    .pop_grant            (pop_grant),
    .pop_port             (pop_port),
    .read_a_next          (read_a_data[8:0]),
    .read_a_corrected     (read_a_corrected),
    .read_a_uncorrectable (read_a_uncorrectable),
    .read_b_next          (read_b_data[8:0]),
    .read_b_corrected     (read_b_corrected),
    .read_b_uncorrectable (read_b_uncorrectable),
    .stopped              (free_stopped),
    .free_count           (free_count),
    .corrected_event      (pop_corrected)
  );

  rlu_quad_aging u_aging (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tb_time              (tb_time),
    .ttl_flat             (ttl_flat),
    .inject_stamp         (inject_stamp),
    .inject_stamp_used    (inject_stamp_used),
    .stamp_write          (stamp_write),
    .stamp_desc           (stamp_desc),
    .ts_en                (ts_en),
    .ts_write             (ts_write),
    .ts_addr              (ts_addr),
    .ts_wdata             (ts_wdata),
    .ts_rdata             (ts_rdata),
    .scan_queue           (scan_queue),
    .scan_head            (scan_head),
    .scan_nonempty        (scan_nonempty),
    .scan_stopped         (scan_stopped),
    .scan_expired         (scan_expired),
    .scan_expired_parity  (scan_expired_parity),
    .expire_set           (expire_set),
    .expire_queue         (expire_queue),
    .expire_parity        (expire_parity),
    .head_change          (head_change),
    .inspect_req          (inspect_req),
    .inspect_addr         (inspect_addr),
    .inspect_grant        (inspect_grant),
    .inspect_port         (inspect_port),
    .read_a_data          (read_a_data),
    .read_a_uncorrectable (read_a_uncorrectable),
    .read_b_data          (read_b_data),
    .read_b_uncorrectable (read_b_uncorrectable),
    .credit_available     (credit_available),
    .reserve              (reserve),
    .purge_busy           (purge_busy),
    .purge_valid          (purge_valid),
    .purge_queue          (purge_queue),
    .purge_desc           (purge_desc),
    .purge_parity         (purge_parity),
    .purge_stale          (purge_stale),
    .purge_start          (purge_start),
    .purge_drop           (purge_drop),
    .purge_finish         (purge_finish),
    .parity_event         (stamp_error)
  );

  rlu_quad_discard u_discard (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .dsc_credit       (dsc_credit),
    .dsc_valid        (dsc_valid),
    .dsc_data         (dsc_data),
    .enq_valid        (enq_discard_valid),
    .enq_data         (enq_discard_data),
    .enq_ready        (enq_discard_ready),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .reserve          (reserve),
    .refund           (purge_release),
    .purge_busy       (purge_busy),
    .free_room        (free_room),
    .credit_available (credit_available),
    .free_valid       (discard_free),
    .free_desc        (discard_desc)
  );

  rlu_quad_status u_status (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .nonempty          (queue_nonempty),
    .stopped           (queue_stopped),
    .deq_stat_valid    (deq_stat_valid),
    .deq_stat_queue    (deq_stat_queue),
    .deq_stat_nonempty (deq_stat_nonempty)
  );

  rlu_quad_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .ttl_flat          (ttl_flat),
    .inject_mask       (inject_mask),
    .inject_link       (inject_link),
    .inject_stamp      (inject_stamp),
    .inject_link_used  (inject_enq_used | inject_free_used),
    .inject_stamp_used (inject_stamp_used),
    .link_corrected    ({1'b0, remove_corrected} + {1'b0, pop_corrected}),
    .stamp_error       (stamp_error),
    .queue_stopped     (queue_stopped),
    .free_stopped      (free_stopped),
    .free_count        (free_count),
    .header_accepted   (count_accept),
    .header_refused    (count_refuse),
    .packet_dequeued   (count_dequeued),
    .packet_purged     (count_purged),
    .depth_flat        (depth_flat)
  );

  // Link SRAM
  rlu_sram_2p_512x32 u_link_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .a_en      (sram_a_en),
    .a_write   (sram_a_write),
    .a_addr    (sram_a_addr),
    .a_wdata   (sram_a_wdata),
    .a_rdata   (sram_a_rdata),
    .b_en      (sram_b_en),
    .b_write   (sram_b_write),
    .b_addr    (sram_b_addr),
    .b_wdata   (sram_b_wdata),
    .b_rdata   (sram_b_rdata)
  );

  // Timestamp SRAM
  rlu_sram_1p_512x16 u_stamp_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .en        (ts_en),
    .write     (ts_write),
    .addr      (ts_addr),
    .wdata     (ts_wdata),
    .rdata     (ts_rdata)
  );

endmodule
