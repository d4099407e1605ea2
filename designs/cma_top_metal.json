{
  "top": "cma_top",
  "files": [
    "build/metal/src/rtl/cma_pkg.sv",
    "build/metal/src/rtl/bank_ctrl.sv",
    "build/metal/src/rtl/cfg_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/cma_stage.sv",
    "build/metal/src/rtl/cma_top.sv",
    "build/metal/src/rtl/csa_row.sv",
    "build/metal/src/rtl/frame_ctrl.sv",
    "build/metal/src/rtl/mult16.sv",
    "build/metal/src/rtl/pe.sv",
    "build/metal/src/rtl/pe_combine.sv",
    "build/metal/src/rtl/prefix_add32.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/ring_ctrl.sv",
    "build/metal/src/rtl/sram_256x48.sv",
    "build/metal/src/rtl/stage_seq.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/tap_line.sv"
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
      "build/metal/src/model/cma_model.sv",
      "build/metal/src/tb/cma_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb",
      "build/metal/src/model"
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
      "+test=range",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/model/cma_model.sv",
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
