{
  "top": "cma_top",
  "files": [
    "build/lp/src/rtl/cma_pkg.sv",
    "build/lp/src/rtl/bank_ctrl.sv",
    "build/lp/src/rtl/cfg_sync.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/cma_stage.sv",
    "build/lp/src/rtl/cma_top.sv",
    "build/lp/src/rtl/csa_row.sv",
    "build/lp/src/rtl/frame_ctrl.sv",
    "build/lp/src/rtl/mult16.sv",
    "build/lp/src/rtl/pe.sv",
    "build/lp/src/rtl/pe_combine.sv",
    "build/lp/src/rtl/prefix_add32.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/ring_ctrl.sv",
    "build/lp/src/rtl/sram_256x48.sv",
    "build/lp/src/rtl/stage_seq.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/tap_line.sv"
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
      "build/lp/src/model/cma_model.sv",
      "build/lp/src/tb/cma_tb.sv"
    ],
    "inc": [
      "build/lp/src/tb",
      "build/lp/src/model"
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
      "+test=random +seed=1",
      "+test=wait_long,wait_both,wait_pulse,restart_count,overrun_count,burst,revision,reset_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/cma_model.sv",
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
