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

# the flit's bits 31:0 carry nothing on the switch side, as the interface states
[[allow]]
what = "unread_input"
names = [
  "sw_tx_data[0]", "sw_tx_data[1]", "sw_tx_data[2]", "sw_tx_data[3]", "sw_tx_data[4]", "sw_tx_data[5]", "sw_tx_data[6]", "sw_tx_data[7]",
  "sw_tx_data[8]", "sw_tx_data[9]", "sw_tx_data[10]", "sw_tx_data[11]", "sw_tx_data[12]", "sw_tx_data[13]", "sw_tx_data[14]", "sw_tx_data[15]",
  "sw_tx_data[16]", "sw_tx_data[17]", "sw_tx_data[18]", "sw_tx_data[19]", "sw_tx_data[20]", "sw_tx_data[21]", "sw_tx_data[22]", "sw_tx_data[23]",
  "sw_tx_data[24]", "sw_tx_data[25]", "sw_tx_data[26]", "sw_tx_data[27]", "sw_tx_data[28]", "sw_tx_data[29]", "sw_tx_data[30]", "sw_tx_data[31]",
  "sw_tx_data[256]", "sw_tx_data[257]", "sw_tx_data[258]", "sw_tx_data[259]", "sw_tx_data[260]", "sw_tx_data[261]", "sw_tx_data[262]", "sw_tx_data[263]",
  "sw_tx_data[264]", "sw_tx_data[265]", "sw_tx_data[266]", "sw_tx_data[267]", "sw_tx_data[268]", "sw_tx_data[269]", "sw_tx_data[270]", "sw_tx_data[271]",
  "sw_tx_data[272]", "sw_tx_data[273]", "sw_tx_data[274]", "sw_tx_data[275]", "sw_tx_data[276]", "sw_tx_data[277]", "sw_tx_data[278]", "sw_tx_data[279]",
  "sw_tx_data[280]", "sw_tx_data[281]", "sw_tx_data[282]", "sw_tx_data[283]", "sw_tx_data[284]", "sw_tx_data[285]", "sw_tx_data[286]", "sw_tx_data[287]",
  "sw_tx_data[512]", "sw_tx_data[513]", "sw_tx_data[514]", "sw_tx_data[515]", "sw_tx_data[516]", "sw_tx_data[517]", "sw_tx_data[518]", "sw_tx_data[519]",
  "sw_tx_data[520]", "sw_tx_data[521]", "sw_tx_data[522]", "sw_tx_data[523]", "sw_tx_data[524]", "sw_tx_data[525]", "sw_tx_data[526]", "sw_tx_data[527]",
  "sw_tx_data[528]", "sw_tx_data[529]", "sw_tx_data[530]", "sw_tx_data[531]", "sw_tx_data[532]", "sw_tx_data[533]", "sw_tx_data[534]", "sw_tx_data[535]",
  "sw_tx_data[536]", "sw_tx_data[537]", "sw_tx_data[538]", "sw_tx_data[539]", "sw_tx_data[540]", "sw_tx_data[541]", "sw_tx_data[542]", "sw_tx_data[543]",
  "sw_tx_data[768]", "sw_tx_data[769]", "sw_tx_data[770]", "sw_tx_data[771]", "sw_tx_data[772]", "sw_tx_data[773]", "sw_tx_data[774]", "sw_tx_data[775]",
  "sw_tx_data[776]", "sw_tx_data[777]", "sw_tx_data[778]", "sw_tx_data[779]", "sw_tx_data[780]", "sw_tx_data[781]", "sw_tx_data[782]", "sw_tx_data[783]",
  "sw_tx_data[784]", "sw_tx_data[785]", "sw_tx_data[786]", "sw_tx_data[787]", "sw_tx_data[788]", "sw_tx_data[789]", "sw_tx_data[790]", "sw_tx_data[791]",
  "sw_tx_data[792]", "sw_tx_data[793]", "sw_tx_data[794]", "sw_tx_data[795]", "sw_tx_data[796]", "sw_tx_data[797]", "sw_tx_data[798]", "sw_tx_data[799]",
  "sw_tx_data[1024]", "sw_tx_data[1025]", "sw_tx_data[1026]", "sw_tx_data[1027]", "sw_tx_data[1028]", "sw_tx_data[1029]", "sw_tx_data[1030]", "sw_tx_data[1031]",
  "sw_tx_data[1032]", "sw_tx_data[1033]", "sw_tx_data[1034]", "sw_tx_data[1035]", "sw_tx_data[1036]", "sw_tx_data[1037]", "sw_tx_data[1038]", "sw_tx_data[1039]",
  "sw_tx_data[1040]", "sw_tx_data[1041]", "sw_tx_data[1042]", "sw_tx_data[1043]", "sw_tx_data[1044]", "sw_tx_data[1045]", "sw_tx_data[1046]", "sw_tx_data[1047]",
  "sw_tx_data[1048]", "sw_tx_data[1049]", "sw_tx_data[1050]", "sw_tx_data[1051]", "sw_tx_data[1052]", "sw_tx_data[1053]", "sw_tx_data[1054]", "sw_tx_data[1055]",
  "sw_tx_data[1280]", "sw_tx_data[1281]", "sw_tx_data[1282]", "sw_tx_data[1283]", "sw_tx_data[1284]", "sw_tx_data[1285]", "sw_tx_data[1286]", "sw_tx_data[1287]",
  "sw_tx_data[1288]", "sw_tx_data[1289]", "sw_tx_data[1290]", "sw_tx_data[1291]", "sw_tx_data[1292]", "sw_tx_data[1293]", "sw_tx_data[1294]", "sw_tx_data[1295]",
  "sw_tx_data[1296]", "sw_tx_data[1297]", "sw_tx_data[1298]", "sw_tx_data[1299]", "sw_tx_data[1300]", "sw_tx_data[1301]", "sw_tx_data[1302]", "sw_tx_data[1303]",
  "sw_tx_data[1304]", "sw_tx_data[1305]", "sw_tx_data[1306]", "sw_tx_data[1307]", "sw_tx_data[1308]", "sw_tx_data[1309]", "sw_tx_data[1310]", "sw_tx_data[1311]"
]
reason = "bits 31:0 of each stream's flit are ignored by the specification"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "g_stream*.u_column.u_reset_sync.stage1", "g_stream*.u_column.u_reset_sync.stage2", "u_crossbar.g_column*.u_reset_sync.stage1", "u_crossbar.g_column*.u_reset_sync.stage2"]
reason = "the core reset asserts asynchronously into the reset synchronizers of the centre and of each stream and destination column, and releases through their two stages"

# the stream columns' registers take their synchronizer's output as a synchronous reset
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["g_stream[*].u_column.arrival_valid", "g_stream[*].u_column.held_count", "g_stream[*].u_column.hold_count", "g_stream[*].u_column.queue_ready", "g_stream[*].u_column.read_pointer", "g_stream[*].u_column.write_pointer"]
reason = "in func each stream column's reset synchronizer passes only its second stage on through its scan bypass mux, with scan_mode held at 0; synthesis built the mux with a consensus term (OA222), so the raw pin still meets the column's synchronous resets in the netlist, though they do not depend on it, as the equivalence with the RTL proves"

# each partition synchronizes its raw resets in both of its domains, and its own sign-off checks those chains
[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.phy_rst_n"]
reason = "the raw core and PHY resets enter each partition at its reset pins, where reset synchronizers of both its clock domains take them"

[[crossing]]
scheme = "other"
from = ["scan_clk"]
modes = ["func"]
reason = "in func scan_mode holds every clock mux on its functional clock, so scan_clk clocks no register"

# the outline frozen at RTL freeze, derived in the plan
[[goal]]
figure = "die_area_um2"
max = 192495.4
