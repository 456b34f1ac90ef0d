{
  "top": "operand_xbar",
  "files": ["rtl/cluster_pkg.sv", "rtl/operand_xbar.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "ctl_rst", "active": "high", "sync": true},
  "bench": {
    "top": "exec_cluster_tb",
    "files": ["rtl/bank_arbiter.sv", "rtl/bank_sram.sv", "rtl/clock_gate.sv", "rtl/collector_ctrl.sv", "rtl/exec_cluster.sv", "rtl/fma_booth.sv", "rtl/fma_lane.sv", "rtl/fma_lzc.sv", "rtl/fma_pipe.sv", "rtl/instr_decode.sv", "rtl/issue_buffer.sv", "rtl/l1_unit.sv", "rtl/lane_slice.sv", "rtl/mma_queue_ctrl.sv", "rtl/pattern_table.sv", "rtl/reset_pipe.sv", "rtl/track_table.sv", "tb/exec_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "instance": "dut.u_xbar",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3", "+test=mma +seed=4", "+test=banks +seed=5", "+test=masks +seed=6"]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
