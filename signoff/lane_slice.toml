include = "signoff/lane_slice.limits.toml"
design = "designs/lane_slice.json"
patience = 3

[files]
synth = "build/lane_slice/synth/netlist.v"
def = "build/lane_slice/final/final.def"
gds = "build/lane_slice/final/lane_slice.gds"

[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition, from the plan's first split
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 2.02]
output_ns = [0.0, 2.02]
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
sdc = ["constraints/lane_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["xb_opd_valid"]
reason = "the slice's own copy of the collector control knows when a row arrives; the crossbar's valid serves only the lockstep assertion in the RTL, which compares it with that expectation every cycle"
