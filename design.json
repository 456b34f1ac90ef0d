{
  "top": "exec_cluster",
  "files": ["rtl/cluster_pkg.sv", "rtl/bank_arbiter.sv", "rtl/bank_sram.sv", "rtl/clock_gate.sv", "rtl/collector_ctrl.sv", "rtl/exec_cluster.sv", "rtl/fma_booth.sv", "rtl/fma_lane.sv", "rtl/fma_lzc.sv", "rtl/fma_pipe.sv", "rtl/instr_decode.sv", "rtl/issue_buffer.sv", "rtl/l1_unit.sv", "rtl/lane_slice.sv", "rtl/mma_queue_ctrl.sv", "rtl/operand_xbar.sv", "rtl/pattern_table.sv", "rtl/reset_pipe.sv", "rtl/track_table.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "exec_cluster_tb",
    "files": ["tb/exec_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3", "+test=mma +seed=4", "+test=banks +seed=5", "+test=masks +seed=6", "+test=early_response"]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": ["fakeram_256x128", "lane_slice", "operand_xbar"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
