{
  "top": "fulmar_dpd",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/lane_column.sv",
    "rtl/lane/dpd_lane.sv",
    "rtl/spine/*.sv",
    "rtl/fulmar_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a",    "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_b",    "period_ns": 1.3333, "target_ns": 1.3333},
    {"port": "obs_clk",  "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "scan_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false},
    {"port": "obs_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fulmar_dpd_tb",
    "files": ["tb/ref/dpd_ref_pkg.sv", "tb/fulmar_dpd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_b",
      "+test=switch",
      "+test=core_reset",
      "+test=ctl_reset+drain_after_ctl_reset+drain_across_ctl_reset",
      "+test=obs_reset+adapt_channel",
      "+test=reset_min",
      "+test=engine",
      "+test=power_on+tables+table_limits",
      "+test=fifo+fifo_full",
      "+test=race",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref/dpd_ref_pkg.sv",
  "macros": [
    {"name": "dpd_lane",           "model": ["rtl/lane/lane_column.sv", "rtl/lane/dpd_lane.sv"]},
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.sv"},
    {"name": "fakeregfile_64x64",  "model": "rtl/macros/fakeregfile_64x64.sv"},
    {"name": "fakeram_256x128",    "model": "rtl/macros/fakeram_256x128.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/fulmar_dpd/config.tcl", "sdc": ["flow/fulmar_dpd/rate_a.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
