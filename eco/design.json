{
  "top": "hsp_engine",
  "files": [
    "build/eco/src/rtl/hsp_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_1024x8.sv",
    "build/eco/src/rtl/bank_fifo.sv",
    "build/eco/src/rtl/hit_ingress.sv",
    "build/eco/src/rtl/diag_bank.sv",
    "build/eco/src/rtl/trigger_queue.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/subject_fill.sv",
    "build/eco/src/rtl/window_loader.sv",
    "build/eco/src/rtl/window_set.sv",
    "build/eco/src/rtl/xdrop_lane.sv",
    "build/eco/src/rtl/xdrop_unit.sv",
    "build/eco/src/rtl/extend_control.sv",
    "build/eco/src/rtl/hsp_output.sv",
    "build/eco/src/rtl/extender.sv",
    "build/eco/src/rtl/hsp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsp_engine_tb",
    "files": [
      "build/eco/src/tb/hsp_model.sv",
      "build/eco/src/tb/hsp_engine_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases/model_counterexamples.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=same_word",
      "+test=writeback_window",
      "+test=bank_conflict",
      "+test=backpressure",
      "+test=subject_boundary",
      "+test=axi_access",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=model_cases",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/hsp_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
