{
  "top": "rxb_port",
  "files": [
    "rtl/rxb_reset_sync.sv",
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_hit_in.sv",
    "rtl/rxb_fill_in.sv",
    "rtl/rxb_packer.sv",
    "rtl/rxb_entry_table.sv",
    "rtl/rxb_pick.sv",
    "rtl/rxb_bank_if.sv",
    "rtl/rxb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_x", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_s", "period_ns": 2.352, "target_ns": 2.352},
    {"port": "clk_f", "period_ns": 4.704, "target_ns": 4.704}
  ],
  "reset": {"port": "rst_x_req", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rst_s_n", "active": "low", "sync": false},
    {"port": "rst_f_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxb_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/rxb_clock_mux.sv",
      "rtl/rxb_clkgen.sv",
      "rtl/rxb_sram_64x256.sv",
      "rtl/rxb_rf_128x64.sv",
      "rtl/rxb_bank.sv",
      "rtl/rxb_xbar.sv",
      "rtl/rxb_credit_ret.sv",
      "rtl/rxb_top.sv",
      "model/rxb_model_pkg.sv",
      "macros/*.v",
      "tb/*.sv"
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_port/config.tcl",
    "sdc": ["constraints/rxb_port.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
