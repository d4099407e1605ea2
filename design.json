{
  "top": "cma_top",
  "files": [
    "rtl/cma_pkg.sv",
    "rtl/bank_ctrl.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cma_stage.sv",
    "rtl/cma_top.sv",
    "rtl/csa_row.sv",
    "rtl/frame_ctrl.sv",
    "rtl/mult16.sv",
    "rtl/pe.sv",
    "rtl/pe_combine.sv",
    "rtl/prefix_add32.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_ctrl.sv",
    "rtl/sram_256x48.sv",
    "rtl/stage_seq.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "cma_tb",
    "files": [
      "model/cma_model.sv",
      "tb/cma_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=length",
      "+test=enable",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=overrun",
      "+test=saturation",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cma_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/cma_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of an MUD Based on Cascade Filters for a WCDMA System (Section 3, Figure 6)"
    ]
  }
}
