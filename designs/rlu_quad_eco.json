{
  "top": "rlu_quad",
  "files": [
    "build/eco/src/rtl/common/rlu_clock_gate.v",
    "build/eco/src/rtl/common/rlu_sram_1p_512x16.v",
    "build/eco/src/rtl/common/rlu_sram_2p_512x32.v",
    "build/eco/src/rtl/quad/rlu_quad.v",
    "build/eco/src/rtl/quad/rlu_quad_aging.v",
    "build/eco/src/rtl/quad/rlu_quad_dequeue.v",
    "build/eco/src/rtl/quad/rlu_quad_discard.v",
    "build/eco/src/rtl/quad/rlu_quad_enqueue.v",
    "build/eco/src/rtl/quad/rlu_quad_free_list.v",
    "build/eco/src/rtl/quad/rlu_quad_header.v",
    "build/eco/src/rtl/quad/rlu_quad_link_sched.v",
    "build/eco/src/rtl/quad/rlu_quad_lookup.v",
    "build/eco/src/rtl/quad/rlu_quad_queue_state.v",
    "build/eco/src/rtl/quad/rlu_quad_regs.v",
    "build/eco/src/rtl/quad/rlu_quad_secded_dec.v",
    "build/eco/src/rtl/quad/rlu_quad_secded_enc.v",
    "build/eco/src/rtl/quad/rlu_quad_status.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rlu_tb",
    "files": [
      "build/eco/src/rtl/common/rlu_reset_sync.v",
      "build/eco/src/rtl/common/rlu_sram_1p_256x16.v",
      "build/eco/src/rtl/top/rlu_axi_slave.v",
      "build/eco/src/rtl/top/rlu_core_reset.v",
      "build/eco/src/rtl/top/rlu_lookup.v",
      "build/eco/src/rtl/top/rlu_lookup_arbiter.v",
      "build/eco/src/rtl/top/rlu_lookup_lane.v",
      "build/eco/src/rtl/top/rlu_rbus_station.v",
      "build/eco/src/rtl/top/rlu_register_block.v",
      "build/eco/src/rtl/top/rlu_timebase.v",
      "build/eco/src/rtl/top/rlu_top.v",
      "build/eco/src/model/rlu_model.sv",
      "build/eco/src/tb/rlu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=queues,deq_done",
      "+test=core_reset,axi_reset,survivors,reset_handshakes",
      "+test=aging",
      "+test=sweep",
      "+test=errors",
      "+test=tables",
      "+test=link_reset,stamp_reset",
      "+test=link_traffic,stopped_queue",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=maint_errors,maintenance,maint_traffic,maint_errors,maintenance,maint_errors,maint_traffic,maintenance,maint_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rlu_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rlu_quad/config.mk",
    "sdc": [
      "flow/sdc/rlu_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
