{
  "top": "crocoite_pws",
  "files": [
    "rtl/crocoite_pkg.sv",
    "rtl/stream_in.sv",
    "rtl/clutter_predictor.sv",
    "rtl/cordic_rotate.sv",
    "rtl/notch_filter.sv",
    "rtl/pulse_pair.sv",
    "rtl/cordic_vector.sv",
    "rtl/dwell_end.sv",
    "rtl/ffactor.sv",
    "rtl/alert_tracker.sv",
    "rtl/alert_out.sv",
    "rtl/refl_pipe.sv",
    "rtl/registers.sv",
    "rtl/apb_bridge.sv",
    "rtl/mul_pipe.sv",
    "rtl/sky130/mem_1r1w.sv",
    "rtl/sky130/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/crocoite_pws.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_crocoite",
    "files": ["tb/tb_crocoite.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=fullscale",
      "+test=coherent",
      "+test=core_reset",
      "+test=apb_resets",
      "+test=params",
      "+test=framing",
      "+test=backpressure",
      "+test=scan_reversal",
      "+test=invalid_gates",
      "+test=random",
      "+test=params +clk_ns=25"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/crocoite_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pulse_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
