{
  "top": "ararat_wm",
  "files": [
    "rtl/wm_pkg.sv",
    "rtl/wm_sync.sv",
    "rtl/wm_clock_gate.sv",
    "rtl/wm_sram_128x64.sv",
    "rtl/wm_sram_256x128.sv",
    "rtl/wm_status.sv",
    "rtl/wm_axi_regs.sv",
    "rtl/wm_ingest.sv",
    "rtl/wm_hit_store.sv",
    "rtl/wm_lane_map.sv",
    "rtl/wm_writeback.sv",
    "rtl/wm_scoreboard.sv",
    "rtl/wm_select.sv",
    "rtl/wm_matcher.sv",
    "rtl/wm_reconv.sv",
    "rtl/wm_arrival.sv",
    "rtl/wm_decide.sv",
    "rtl/ararat_wm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "axi_clk",
      "period_ns": 1.739,
      "target_ns": 1.739
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ararat_wm_tb",
    "files": [
      "tb/wm_ref_model.sv",
      "tb/ararat_wm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=swap +then=swap_bound",
      "+test=hazards +then=lent_records",
      "+test=reconv",
      "+test=ingest_bank",
      "+test=parity +then=duplicate_result",
      "+test=starvation +then=swap_ingest",
      "+test=core_reset",
      "+test=axi_reset +then=axi_withdrawn",
      "+test=axi",
      "+test=backpressure +then=shift_assertions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wm_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
