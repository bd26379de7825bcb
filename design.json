{
  "top": "leg_matcher",
  "files": [
    "rtl/axi_regs.sv",
    "rtl/candidate_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/commit.sv",
    "rtl/csr.sv",
    "rtl/depth_walker.sv",
    "rtl/eval_lane.sv",
    "rtl/eval_sum.sv",
    "rtl/leg_book.sv",
    "rtl/leg_matcher.sv",
    "rtl/leg_rx.sv",
    "rtl/lock_table.sv",
    "rtl/lowest_set.sv",
    "rtl/onehot_index.sv",
    "rtl/report_arbiter.sv",
    "rtl/report_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/rotate_pick.sv",
    "rtl/series_map.sv",
    "rtl/series_scan.sv",
    "rtl/skid_buffer.sv",
    "rtl/slot_decode.sv",
    "rtl/strat_rx.sv",
    "rtl/strategy_book.sv",
    "rtl/write_queue.sv",
    "rtl/sram/sram_256x32.sv",
    "rtl/sram/sram_256x64.sv",
    "rtl/sram/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
    "top": "leg_matcher_tb",
    "files": [
      "tb/leg_matcher_ref_pkg.sv",
      "tb/leg_matcher_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=lock_races",
      "+test=walk_cases",
      "+test=slot_races",
      "+test=headroom",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweeps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/leg_matcher_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evals_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
