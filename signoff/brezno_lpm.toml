include = "signoff/brezno_lpm.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/brezno_lpm/synth/brezno_lpm.v"
def = "build/brezno_lpm/final/brezno_lpm.def"
gds = "build/brezno_lpm/final/brezno_lpm.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "lpm_port"
lef = "build/lpm_port/final/lpm_port.lef"
gds = "build/lpm_port/final/lpm_port.gds"
lib = { slow = "build/lpm_port/final/lpm_port_slow.lib", fast = "build/lpm_port/final/lpm_port_fast.lib", typical = "build/lpm_port/final/lpm_port_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/brezno_lpm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brezno_lpm.shift.sdc"]

# every port is driven and loaded as the constraints state
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# scan ports carry no data while scan_en is held at 0
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_clk"]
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
