{
  "top": "kivu_doa",
  "files": [
    "rtl/kivu_pkg.sv",
    "rtl/kivu_sync.sv",
    "rtl/kivu_reset_sync.sv",
    "rtl/kivu_clock_gate.sv",
    "rtl/kivu_sram_256x64.sv",
    "rtl/kivu_sram_32x46.sv",
    "rtl/kivu_sincos.sv",
    "rtl/kivu_position_table.sv",
    "rtl/kivu_complex_multiply.sv",
    "rtl/kivu_steer.sv",
    "rtl/kivu_lane.sv",
    "rtl/kivu_reciprocal.sv",
    "rtl/kivu_step_divider.sv",
    "rtl/kivu_gram_solver.sv",
    "rtl/kivu_peak.sv",
    "rtl/kivu_newton.sv",
    "rtl/kivu_residual_store.sv",
    "rtl/kivu_sequencer.sv",
    "rtl/kivu_engine.sv",
    "rtl/kivu_det_buffer.sv",
    "rtl/kivu_feedthrough.sv",
    "rtl/kivu_result_chain.sv",
    "rtl/kivu_reg_port.sv",
    "rtl/kivu_bridge_core.sv",
    "rtl/kivu_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.694444, "target_ns": 0.694444},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kivu_doa_tb",
    "files": ["tb/kivu_doa_tb.sv"],
    "inc": ["tests/cases"],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=detect",
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset",
      "+test=first_access",
      "+test=bridge_reset",
      "+test=overflow",
      "+test=chain",
      "+test=copies",
      "+test=clear +watchdog_ns=4000000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kivu_model.py",
  "macros": ["fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kivu_doa_func.sdc"]},
  "goal": {"figure": "bench_detection_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
