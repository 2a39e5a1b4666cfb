{
  "top": "dce",
  "files": [
    "rtl/dce_sync.sv",
    "rtl/dce_reset_sync.sv",
    "rtl/dce_clock_mux.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_sram_1r1w.sv",
    "rtl/dce_sram_sp.sv",
    "rtl/dce_mbist_collar.sv",
    "rtl/dce_mbist.sv",
    "rtl/dce_lane.sv",
    "rtl/dce_arbiter.sv",
    "rtl/dce_window.sv",
    "rtl/dce_splitter.sv",
    "rtl/dce_egress.sv",
    "rtl/dce_scoreboard.sv",
    "rtl/dce_apb.sv",
    "rtl/dce_registers.sv",
    "rtl/dce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",       "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pclk",      "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk0", "period_ns": null, "target_ns": 10.0},
    {"port": "scan_clk1", "period_ns": null, "target_ns": 10.0},
    {"port": "scan_clk2", "period_ns": null, "target_ns": 10.0},
    {"port": "scan_clk3", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dce_tb",
    "files": [
      "sim/sram_fault_pkg.sv",
      "sim/fakeregfile_128x64.sv",
      "sim/fakeram7_128x64.sv",
      "tb/dce_model.sv",
      "tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=latency", "+test=workload", "+test=ordering", "+test=bursts", "+test=rejects",
                 "+test=resets", "+test=handshake", "+test=bist", "+test=window", "+test=tagwrap"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dce_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
