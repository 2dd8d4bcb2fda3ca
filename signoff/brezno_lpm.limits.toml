kind = "block"
kit = "asap7"
cells = 90000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "phy_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["sw_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lane_flits_per_cycle"
min = 0.995

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 8
