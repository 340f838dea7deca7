{
  "top": "pvm",
  "files": [
    "rtl/pvm_clock_gate.sv",
    "rtl/pvm_sync.sv",
    "rtl/pvm_reset_sync.sv",
    "rtl/pvm_sram_sp.sv",
    "rtl/pvm_rf_1r1w.sv",
    "rtl/pvm_stokes.sv",
    "rtl/pvm_bank.sv",
    "rtl/pvm_stats.sv",
    "rtl/pvm_corr_lane.sv",
    "rtl/pvm_corr.sv",
    "rtl/pvm_regs.sv",
    "rtl/pvm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/pvm_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["sdc/pvm_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": 128},
  "lineage": {"kind": "own", "documents": []}
}
