source [file join [file dirname [info script]] brezno_lpm.func.sdc]

# crossings inside the partitions, which only a flat timing of both levels sees
for {set port 0} {$port < 6} {incr port} {
  # the FIFO pointers and synchronized flags cross through two-flop synchronizers; one destination
  # period bounds the skew between the Gray-coded bits
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk_$port]
  # the same crossing, towards the core side
  set_max_delay 909 -ignore_clock_latency -from [get_clocks phy_clk_$port] -to [get_clocks core_clk]
  # a synchronizer needs no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk_$port]
  # the same, towards the core side
  set_false_path -hold -from [get_clocks phy_clk_$port] -to [get_clocks core_clk]
}
