{
  "top": "eec_tile",
  "files": [
    "rtl/eec_clock_gate.sv",
    "rtl/eec_whiten.sv",
    "rtl/eec_dfe.sv",
    "rtl/eec_error.sv",
    "rtl/eec_match.sv",
    "rtl/eec_select.sv",
    "rtl/eec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "eec_tb",
    "files": [
      "rtl/eec_clock_mux.sv",
      "rtl/eec_sync.sv",
      "rtl/eec_stagger.sv",
      "rtl/eec_distribute.sv",
      "rtl/eec_collect.sv",
      "rtl/eec_adapt.sv",
      "rtl/eec_perf.sv",
      "rtl/eec_regs.sv",
      "rtl/eec_top.sv",
      "tb/eec_tb_pkg.sv",
      "tb/eec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/golden_mid.hex", "tests/cases/golden_reset.hex"],
    "instance": "dut.u_tile0",
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=low", "+test=mid", "+test=gaps", "+test=events", "+test=adapt",
                 "+test=reset_core", "+test=reset_apb", "+test=apb", "+test=shift", "+test=golden", "+test=limits"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/eec_tile.func.sdc"]},
  "goal": {"figure": "bench_throughput_gbd", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
