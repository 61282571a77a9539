{
  "top": "hsp_engine",
  "files": [
    "rtl/hsp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/bank_fifo.sv",
    "rtl/hit_ingress.sv",
    "rtl/diag_bank.sv",
    "rtl/trigger_queue.sv",
    "rtl/axi_regs.sv",
    "rtl/subject_fill.sv",
    "rtl/window_loader.sv",
    "rtl/window_set.sv",
    "rtl/xdrop_lane.sv",
    "rtl/xdrop_unit.sv",
    "rtl/extend_control.sv",
    "rtl/hsp_output.sv",
    "rtl/extender.sv",
    "rtl/hsp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "s_axi_aclk", "period_ns": 25, "target_ns": 25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hsp_engine_tb",
    "files": ["tb/hsp_model.sv", "tb/hsp_engine_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/model_counterexamples.txt"],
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
  "model": "tb/hsp_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
