{
  "top": "eec_top",
  "files": [
    "rtl/eec_clock_gate.sv",
    "rtl/eec_clock_mux.sv",
    "rtl/eec_sync.sv",
    "rtl/eec_whiten.sv",
    "rtl/eec_dfe.sv",
    "rtl/eec_error.sv",
    "rtl/eec_match.sv",
    "rtl/eec_select.sv",
    "rtl/eec_tile.sv",
    "rtl/eec_stagger.sv",
    "rtl/eec_distribute.sv",
    "rtl/eec_collect.sv",
    "rtl/eec_adapt.sv",
    "rtl/eec_perf.sv",
    "rtl/eec_regs.sv",
    "rtl/eec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "eec_tb",
    "files": ["tb/eec_tb_pkg.sv", "tb/eec_tb.sv"],
    "inc": [],
    "data": ["tests/cases/golden_mid.hex", "tests/cases/golden_reset.hex"],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=low", "+test=mid", "+test=gaps", "+test=events", "+test=adapt",
                 "+test=reset_core", "+test=reset_apb", "+test=apb", "+test=shift", "+test=golden", "+test=limits"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eec_model.py",
  "macros": ["eec_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/eec_top.func.sdc"]},
  "goal": {"figure": "bench_throughput_gbd", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
