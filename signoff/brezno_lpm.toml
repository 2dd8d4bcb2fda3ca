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
lef = "build/lpm_port/views/lpm_port.lef"
gds = "build/lpm_port/final/lpm_port.gds"
lib = { slow = "build/lpm_port/views/lpm_port_slow.lib", fast = "build/lpm_port/views/lpm_port_fast.lib", typical = "build/lpm_port/views/lpm_port_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/brezno_lpm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brezno_lpm.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
