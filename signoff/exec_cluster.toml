include = "signoff/exec_cluster.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/exec_cluster/synth/netlist.v"
def = "build/exec_cluster/final/final.def"
gds = "build/exec_cluster/final/exec_cluster.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lane_slice"
gds = "build/lane_slice/final/lane_slice.gds"
lef = "build/lane_slice/abstract/lane_slice.lef"
lib = { slow = "build/lane_slice/abstract/lane_slice.SS.lib", typical = "build/lane_slice/abstract/lane_slice.TT.lib", fast = "build/lane_slice/abstract/lane_slice.FF.lib" }

[[macro]]
name = "operand_xbar"
gds = "build/operand_xbar/final/operand_xbar.gds"
lef = "build/operand_xbar/abstract/operand_xbar.lef"
lib = { slow = "build/operand_xbar/abstract/operand_xbar.SS.lib", typical = "build/operand_xbar/abstract/operand_xbar.TT.lib", fast = "build/operand_xbar/abstract/operand_xbar.FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/exec_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exec_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"
