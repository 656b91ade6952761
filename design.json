{
  "top": "dps_slice",
  "files": [
    "rtl/dps_pkg.sv",
    "rtl/dps_sram_2048x39.sv",
    "rtl/dps_sram_256x64.sv",
    "rtl/dps_rf_128x64.sv",
    "rtl/dps_clock_gate.sv",
    "rtl/dps_sync.sv",
    "rtl/dps_reset_sync.sv",
    "rtl/dps_ahb_slave.sv",
    "rtl/dps_regs.sv",
    "rtl/dps_classifier.sv",
    "rtl/dps_handoff.sv",
    "rtl/dps_queue_mgr.sv",
    "rtl/dps_pool.sv",
    "rtl/dps_cutter.sv",
    "rtl/dps_filler.sv",
    "rtl/dps_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dps_tb",
    "files": [
      "model/sram/fakeram7_2048x39.v",
      "model/sram/fakeram_256x64.v",
      "model/sram/fakeregfile_128x64.v",
      "model/dps_packet_record.sv",
      "model/dps_symbol_record.sv",
      "model/dps_handoff_record.sv",
      "model/dps_ref_model.sv",
      "tb/dps_ahb_ops.sv",
      "tb/dps_desc_queue.sv",
      "tb/dps_cap_queue.sv",
      "tb/dps_ready_gen.sv",
      "tb/dps_mac.sv",
      "tb/dps_framer.sv",
      "tb/dps_ahb_master.sv",
      "tb/dps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +queues=16 +sizes=both",
      "+test=latency,latency_behind,load_wait,spill_wait,end_pipeline",
      "+test=handoff,map_cur,map_cur_mixed",
      "+test=reset_core,reset_edge",
      "+test=reset_fabric,prefetch_top,prefetch_cold,prefetch_room",
      "+test=rate_queues,backpressure +loads=2s,16s +seed=3",
      "+test=slots_full,ncp_short,rate_reset_cw +loads=16x64f,16mf,16ma,3mf +seed=2",
      "+test=credits,weights_one,rate_reload,weights_five +seed=5",
      "+test=capacity,prefetch,pool_pairs,prefetch_all +seed=7",
      "+test=interleave,rate_codeword +seed=11 +sizes=both",
      "+test=regs,rate_queues +loads=2,3,4,16,1p,16p,16r,1m,2m,3m,4m,3mp,16m,4mp,1s,16s +reset",
      "+test=random +seed=20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dps_ref_model.sv",
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
