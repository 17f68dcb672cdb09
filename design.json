{
  "top": "rxb_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_x", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_x_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_s_n", "active": "low", "sync": false},
    {"port": "rst_f_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "model/rxb_model_pkg.sv",
      "macros/asap7_cells.v",
      "macros/fakeram7_64x256.v",
      "macros/fakeregfile_128x64.v",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=partial",
      "+test=config",
      "+test=starve",
      "+test=contend",
      "+test=divsync",
      "+test=reset_x",
      "+test=reset_s",
      "+test=reset_f"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rxb_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "rxb_port"],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_top/config.tcl",
    "sdc": ["constraints/rxb_top.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
