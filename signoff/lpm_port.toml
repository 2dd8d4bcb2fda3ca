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

# partition budgets, derived from the top's in the plan and from the top's routed run: the top has no
# register on a PHY clock, so our clock latency falls inside its lane budget, and sw_wake_hint crosses
# the top's band with no register
[[timing.port]]
name = ["host_wake_hint"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["lane_tx_data*", "lane_tx_valid*", "lane_pd_req*"]
modes = ["func"]
output_ns = [0.0, 0.780]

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

# the specification ignores writes to bits beyond a field, and the widest field has 20 bits
[[allow]]
what = "unread_input"
names = ["host_cfg_data[20]", "host_cfg_data[21]", "host_cfg_data[22]", "host_cfg_data[23]", "host_cfg_data[24]", "host_cfg_data[25]", "host_cfg_data[26]", "host_cfg_data[27]", "host_cfg_data[28]", "host_cfg_data[29]", "host_cfg_data[30]", "host_cfg_data[31]"]
reason = "configuration registers are at most 20 bits wide, and a write to bits beyond a field has no effect"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_link_reset_sync.stage1", "u_core_link_reset_sync.stage2", "u_core_phy_reset_sync.stage1", "u_core_phy_reset_sync.stage2", "u_phy_reset_sync.stage1", "u_phy_reset_sync.stage2", "u_phy_link_reset_sync.stage1", "u_phy_link_reset_sync.stage2"]
reason = "each reset asserts asynchronously into the reset synchronizers of both domains and releases through their two stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "in func the synchronizers' scan bypass muxes, with scan_mode held at 0, pass only the synchronized reset on; synthesis built each mux with a consensus term (OA222), so the raw pin still meets the synchronous resets in the netlist, though they do not depend on it, as the equivalence with the RTL proves"

# the link reset is synchronized once more in the merge stage, and that register resets the merge
# stage's decisions, the transmit FIFO's write side and the power controller's link state at one edge
[[crossing]]
scheme = "other"
from = ["phy_rst_n"]
to = ["u_tx_merge.u_link_sync.stage1"]
reason = "the core-side link reset, which phy_rst_n asserts asynchronously, enters the first stage of the merge stage's two-flop synchronizer of that reset as data; with scan_mode held at 0 the reset synchronizer's scan bypass mux passes only its second stage on, and the raw pin meets it through the mux's consensus term (OA222), as for core_rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_rx_fifo.write_gray", "u_power_ctrl.pd_request", "u_power_ctrl.u_pd_sync.stage2", "u_power_ctrl.closing", "u_lane_tx.marker_sent", "u_lane_tx.link_epoch", "u_lane_rx.lanes_up", "u_tx_merge.u_link_sync.stage2", "u_tx_read_hold_sync.stage2"]
gated_by = ["u_tx_merge.read_hold_seen"]
reason = "Gray-coded FIFO pointers, the Gray-coded count of link drops and single-bit flags, each through a two-flop synchronizer; the merge stage's link reset and the transmit FIFO's read-pointer hold are a request and its answer, so the write side leaves reset only once its read pointer has been held at the start, and that pointer moves only once the write side is in reset, whatever the order in which the two domains see one reset; the core-side synchronizers are cleared with that link reset, which the merge stage's register of the answer completes"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].word", "u_rx_fifo.g_entry[*].word"]
reason = "a FIFO entry is read in the other domain only once the synchronized write pointer has passed it"

