{
  "top": "ragwort_dis",
  "files": [
    "rtl/ragwort_pkg.sv",
    "rtl/rg_sync.sv",
    "rtl/rg_reset_sync.sv",
    "rtl/rg_clock_gate.sv",
    "rtl/rg_revision.sv",
    "rtl/rg_sram_256x64.sv",
    "rtl/rg_sram_256x32.sv",
    "rtl/rg_skid.sv",
    "rtl/rg_crc32c.sv",
    "rtl/rg_crc16.sv",
    "rtl/rg_marker.sv",
    "rtl/rg_cmd.sv",
    "rtl/rg_host.sv",
    "rtl/rg_seg.sv",
    "rtl/rg_hdr.sv",
    "rtl/rg_hdg.sv",
    "rtl/rg_dif.sv",
    "rtl/rg_ddg.sv",
    "rtl/rg_conn.sv",
    "rtl/rg_frm.sv",
    "rtl/rg_rtx.sv",
    "rtl/rg_rbuf.sv",
    "rtl/rg_regs_fab.sv",
    "rtl/rg_event_counter.sv",
    "rtl/rg_regs_core.sv",
    "rtl/rg_regs.sv",
    "rtl/rg_mbist.sv",
    "rtl/ragwort_dis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ragwort_dis_tb",
    "files": [
      "tb/ragwort_model_pkg.sv",
      "tb/ragwort_dis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=replay_latency +then=arbitration,replay_after_chunk,queued_replay_end,chunk_gap,marker_conn_write,task_reuse,replay_start_meet,header_record_wait",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=suspend",
      "+test=slots_full",
      "+test=rtx_stress",
      "+test=mbist +then=mbist_gap",
      "+test=registers +then=data_ack,data_ack_conn,data_ack_ttt",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ragwort_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/ragwort_dis.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pdu_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}