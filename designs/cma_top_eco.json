{
  "top": "cma_top",
  "files": [
    "build/eco/src/rtl/cma_pkg.sv",
    "build/eco/src/rtl/bank_ctrl.sv",
    "build/eco/src/rtl/cfg_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/cma_stage.sv",
    "build/eco/src/rtl/cma_top.sv",
    "build/eco/src/rtl/csa_row.sv",
    "build/eco/src/rtl/frame_ctrl.sv",
    "build/eco/src/rtl/mult16.sv",
    "build/eco/src/rtl/pe.sv",
    "build/eco/src/rtl/pe_combine.sv",
    "build/eco/src/rtl/prefix_add32.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_ctrl.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/stage_seq.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/tap_line.sv"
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
      "build/eco/src/model/cma_model.sv",
      "build/eco/src/tb/cma_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb",
      "build/eco/src/model"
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
  "model": "build/eco/src/model/cma_model.sv",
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
