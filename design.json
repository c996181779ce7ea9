{
  "top": "wfq_slice",
  "files": [
    "rtl/wfq_min_node.v",
    "rtl/wfq_min_level.v",
    "rtl/wfq_select_root.v",
    "rtl/wfq_clock_gate.v",
    "rtl/wfq_select.v",
    "rtl/wfq_rescan.v",
    "rtl/wfq_sync.v",
    "rtl/wfq_tie_low.v",
    "rtl/wfq_sram_256x64.v",
    "rtl/wfq_sram_256x128.v",
    "rtl/wfq_intake.v",
    "rtl/wfq_tag_update.v",
    "rtl/wfq_weight_store.v",
    "rtl/wfq_bank_seq.v",
    "rtl/wfq_grant.v",
    "rtl/wfq_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "wfq_slice_tb",
    "files": ["tb/wfq_model.sv", "tb/wfq_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": ["WFQ_BANK_PINS"],
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=backpressure",
      "+test=same_group",
      "+test=wrap",
      "+test=slow_response",
      "+test=small_weights",
      "+test=reply_stall",
      "+test=scrub_dip",
      "+test=event_rules",
      "+test=one_bank",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wfq_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wfq_slice_func.sdc"]},
  "goal": {"figure": "bench_grants_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
