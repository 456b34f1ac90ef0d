{
  "top": "operand_xbar",
  "files": ["rtl/cluster_pkg.sv", "rtl/operand_xbar.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "ctl_rst", "active": "high", "sync": true},
  "bench": {
    "top": "operand_xbar_tb",
    "files": ["tb/operand_xbar_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": ["+seed=1", "+seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
