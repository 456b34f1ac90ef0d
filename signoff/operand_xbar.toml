include = "signoff/operand_xbar.limits.toml"
design = "designs/operand_xbar.json"
patience = 3

[files]
synth = "build/operand_xbar/synth/netlist.v"
def = "build/operand_xbar/final/final.def"
gds = "build/operand_xbar/final/operand_xbar.gds"

# Port budgets of the partition, from the plan's first split
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/operand_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/operand_xbar.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

