{
  "top": "ftq_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/ring_segment.sv",
    "rtl/bank/bank_match.sv",
    "rtl/bank/bank_fill.sv",
    "rtl/bank/bank_read.sv",
    "rtl/bank/bank_data.sv",
    "rtl/bank/bank_predecode.sv",
    "rtl/bank/bank_mbist.sv",
    "rtl/bank/ftq_bank.sv",
    "rtl/top/ftq_edge_stage.sv",
    "rtl/top/ftq_window_merge.sv",
    "rtl/top/ftq_input.sv",
    "rtl/top/ftq_queue.sv",
    "rtl/top/ftq_prefetch.sv",
    "rtl/top/ftq_rows.sv",
    "rtl/top/ftq_return.sv",
    "rtl/top/ftq_fetch.sv",
    "rtl/top/ftq_fill.sv",
    "rtl/top/ftq_crossbar.sv",
    "rtl/top/ftq_aligner.sv",
    "rtl/top/tap_controller.sv",
    "rtl/top/mbist_control.sv",
    "rtl/top/ftq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ftq_tb",
    "files": [
      "models/sram_fault_pkg.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_64x28.sv",
      "tb/ftq_ref_model.sv",
      "tb/ftq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=flush",
      "+test=returns",
      "+test=rows",
      "+test=ring",
      "+test=errors",
      "+test=mbist",
      "+test=packets",
      "+test=tags",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ftq_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "ftq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ftq_top.mk",
    "sdc": [
      "constraints/ftq_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
