{
  "top": "fit_part",
  "files": [
    "rtl/fit_pkg.sv",
    "rtl/desc_intake.sv",
    "rtl/level_seq.sv",
    "rtl/ptr_bounds.sv",
    "rtl/crd_reader.sv",
    "rtl/bitmap_pop.sv",
    "rtl/out_pack.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/ring_node.sv",
    "rtl/part_regs.sv",
    "rtl/fit_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fit_tb",
    "files": [
      "rtl/refill_arb.sv",
      "rtl/resp_fanout.sv",
      "rtl/lane_merge.sv",
      "rtl/desc_steer.sv",
      "rtl/top_regs.sv",
      "rtl/bist_ctrl.sv",
      "rtl/fit_top.sv",
      "tb/sram_fault_pkg.sv",
      "tb/fit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=backpressure",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=ring_phases",
      "+test=errors",
      "+test=limits",
      "+test=short_rows",
      "+test=slot_quotas"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/refmodel.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fit_part/config.mk",
    "sdc": [
      "constraints/fit_part/func.sdc"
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
