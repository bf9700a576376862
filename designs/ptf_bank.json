{
  "top": "ptf_bank",
  "files": [
    "rtl/ptf_pkg.sv",
    "rtl/common/ptf_clock_gate.sv",
    "rtl/common/ptf_regfile_64x64.sv",
    "rtl/bank/ptf_bank_pkg.sv",
    "rtl/bank/ptf_bank.sv",
    "rtl/bank/ptf_bank_intake.sv",
    "rtl/bank/ptf_bank_memory.sv",
    "rtl/bank/ptf_bank_neighborhood.sv",
    "rtl/bank/ptf_bank_select.sv",
    "rtl/bank/ptf_bank_threshold.sv",
    "rtl/bank/ptf_bank_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptf_tb",
    "files": [
      "rtl/common/ptf_ram_256x64.sv",
      "rtl/common/ptf_reset_sync.sv",
      "rtl/common/ptf_sync.sv",
      "rtl/merge/ptf_merge.sv",
      "rtl/merge/ptf_merge_exchange.sv",
      "rtl/merge/ptf_merge_link.sv",
      "rtl/merge/ptf_merge_precompute.sv",
      "rtl/merge/ptf_merge_sort.sv",
      "rtl/merge/ptf_merge_sort_layer.sv",
      "rtl/merge/ptf_merge_staging.sv",
      "rtl/merge/ptf_merge_store.sv",
      "rtl/merge/ptf_merge_trigger.sv",
      "rtl/top/ptf_config_crossing.sv",
      "rtl/top/ptf_ring.sv",
      "rtl/top/ptf_status_crossing.sv",
      "rtl/top/ptf_time_base.sv",
      "rtl/top/ptf_top.sv",
      "tb/ptf_model.sv",
      "tb/ptf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank_nw",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=burst",
      "+test=trigger",
      "+test=link",
      "+test=filter",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ptf_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptf_bank/setup.tcl",
    "sdc": [
      "constraints/ptf_bank/func.sdc"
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
