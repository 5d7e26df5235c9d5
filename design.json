{
  "top": "segfit",
  "files": [
    "rtl/segfit_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_seen.sv",
    "rtl/clock_gate.sv",
    "rtl/pedestal_ram.sv",
    "rtl/oot_ram.sv",
    "rtl/late_buffer.sv",
    "rtl/timebase.sv",
    "rtl/ingest.sv",
    "rtl/cand_builder.sv",
    "rtl/dispatch.sv",
    "rtl/carry_save_tree.sv",
    "rtl/fit_row.sv",
    "rtl/fit_engine.sv",
    "rtl/record_queue.sv",
    "rtl/velocity_fit.sv",
    "rtl/correlator.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/segfit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "segfit_tb",
    "files": [
      "tb/segfit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fit",
      "+test=late",
      "+test=order",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=ring",
      "+test=timebase",
      "+test=late_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/segfit_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}