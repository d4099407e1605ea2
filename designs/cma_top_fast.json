{
  "top": "cma_top",
  "files": [
    "build/fast/src/rtl/cma_pkg.sv",
    "build/fast/src/rtl/bank_ctrl.sv",
    "build/fast/src/rtl/cfg_sync.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/cma_stage.sv",
    "build/fast/src/rtl/cma_top.sv",
    "build/fast/src/rtl/csa_row.sv",
    "build/fast/src/rtl/frame_ctrl.sv",
    "build/fast/src/rtl/mult16.sv",
    "build/fast/src/rtl/pe.sv",
    "build/fast/src/rtl/pe_combine.sv",
    "build/fast/src/rtl/prefix_add32.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/ring_ctrl.sv",
    "build/fast/src/rtl/sram_256x48.sv",
    "build/fast/src/rtl/stage_seq.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/tap_line.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/fast/src/model/cma_model.sv",
      "build/fast/src/tb/cma_tb.sv"
    ],
    "inc": [
      "build/fast/src/tb",
      "build/fast/src/model"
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
      "+test=wait_long,wait_both,wait_pulse,restart_count,overrun_count,burst,revision,reset_access,block_settings,restart_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast/src/model/cma_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/cma_top_fast.func.sdc"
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
