include = "signoff/lpm_port.limits.toml"
design = "designs/lpm_port.json"
patience = 4

[files]
synth = "build/lpm_port/synth/lpm_port.v"
def = "build/lpm_port/final/lpm_port.def"
gds = "build/lpm_port/final/lpm_port.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
