{
  "top": "dpd_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/lane/lane_column.sv",
    "rtl/lane/dpd_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpd_lane_tb",
    "files": ["tb/ref/dpd_ref_pkg.sv", "tb/dpd_lane_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_b +period_ns=1.3333",
      "+test=write_timing",
      "+test=reset",
      "+test=clock_enable",
      "+test=saturation",
      "+test=indices"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref/dpd_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dpd_lane/config.tcl", "sdc": ["flow/dpd_lane/rate_a.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
