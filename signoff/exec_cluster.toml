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

[[allow]]
what = "unread_input"
names = ["issue_data[85]", "issue_data[86]", "issue_data[87]", "issue_data[88]", "issue_data[89]", "issue_data[90]", "issue_data[91]", "issue_data[92]", "issue_data[93]", "issue_data[94]", "issue_data[95]"]
reason = "bits 95 to 85 of the instruction word are reserved and ignored, as the interface specification's instruction word table says"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in", "u_xbar.scan_in"]
reason = "scan_in[17:0] pass straight to the partitions' scan chains and carry data only while scan_en is high; in functional mode scan_en is 0, so every scan flip-flop in the partitions takes D and none samples these pins (the partitions' own crossing checks pass)"
