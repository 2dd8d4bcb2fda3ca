include = "signoff/lpm_port.limits.toml"
design = "designs/lpm_port.json"
patience = 4

# a kept run's files can be judged while the flow goes on: -D final=FOLDER -D synth=FOLDER
[vars]
final = "build/lpm_port/final"
synth = "build/lpm_port/synth"

[files]
synth = "$synth/lpm_port.v"
def = "$final/lpm_port.def"
gds = "$final/lpm_port.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_port.shift.sdc"]

# partition budgets, derived from the top's in the plan
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# every port is driven and loaded as the constraints state
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# scan ports carry no data while scan_en is held at 0
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# in shift the tester drives and strobes every pin a fifth of the 10 ns period from scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
