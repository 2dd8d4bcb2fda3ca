# func for flat timing of the top with the partitions' netlists: the top's constraints, with budgets
# counted as in the top's own view, and the partitions' own bounds where only the flat view sees them
source [file join [file dirname [info script]] brezno_lpm.flat.tcl]
source_top_constraints [file join [file dirname [info script]] brezno_lpm.func.sdc]

# crossings inside the partitions, which only a flat timing of both levels sees
for {set port 0} {$port < 6} {incr port} {
  # the FIFO pointers and synchronized flags cross through two-flop synchronizers; the core side
  # changes its Gray-coded pointers as often as every 909 ps, so the launching period, the shorter
  # of the two, bounds every bit
  set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk_$port]
  # the same crossing, towards the core side
  set_max_delay 909 -ignore_clock_latency -from [get_clocks phy_clk_$port] -to [get_clocks core_clk]
  # a synchronizer needs no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk_$port]
  # the same, towards the core side
  set_false_path -hold -from [get_clocks phy_clk_$port] -to [get_clocks core_clk]
}

# resets: the top bounds each assertion path up to the partition's pin by a period, and the partition
# bounds it from its pin by another, so flat the two add up for the paths that go through the pin
set_max_delay 1818 -ignore_clock_latency -from [get_ports core_rst_n] -through [get_pins {u_port*/core_rst_n}]
for {set port 0} {$port < 6} {incr port} {
  # the same for each partition's PHY reset
  set_max_delay 1818 -ignore_clock_latency -from [get_ports phy_rst_n_$port] -through [get_pins u_port$port/phy_rst_n]
}
