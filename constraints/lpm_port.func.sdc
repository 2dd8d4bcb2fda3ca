source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name phy_clk -period 1000 [get_ports phy_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test pins are static in functional operation
set_case_analysis 0 [get_ports scan_mode]
# shift is off in functional operation, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so its figures are estimates at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drive and load
# timing views are written without the driving cell, which the view would count into every arc
if {![info exists ::env(LPM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# switch-core side, core_clk
# these budgets are ours, not locked: the top keeps 410 ps of sw_* and 350 ps of lane_* outside, and
# its port buffers and wires to our edge add about 40 ps on the north side and 100 ps through the
# south buffer band, so 450 ps lie outside on both sides
set host_inputs [get_ports {host_tx_valid host_tx_data[*] host_wake_hint host_cfg_valid host_cfg_addr[*] host_cfg_data[*]}]
set host_outputs [get_ports {host_tx_credit host_rx_valid host_rx_data[*] host_rx_crc_err host_port_state[*]}]
set host_budget 450
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# PHY side, phy_clk
set lane_inputs [get_ports {lane_rx_data[*] lane_rx_valid[*] lane_relock_done[*]}]
set lane_outputs [get_ports {lane_tx_data[*] lane_tx_valid[*] lane_pd_req[*]}]
set lane_budget 450
set phy_outside [at_mean_arrival phy_clk]
set_input_delay {*}$phy_outside -max $lane_budget $lane_inputs
set_input_delay {*}$phy_outside -min 0 $lane_inputs
set_output_delay {*}$phy_outside -max $lane_budget $lane_outputs
set_output_delay {*}$phy_outside -min 0 $lane_outputs

# crossings between core_clk and phy_clk
# the FIFO pointers and synchronized flags cross through two-flop synchronizers; one destination
# period bounds the skew between the Gray-coded bits
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
# the same crossing, towards the core side
set_max_delay 909 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
# a synchronizer needs no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
# the same, towards the core side
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]

# resets
# each reset asserts asynchronously into synchronizers of both domains and releases through them,
# so its assertion paths get the shorter period of the two as a bound
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# the same for the PHY-side reset
set_max_delay 909 -ignore_clock_latency -from [get_ports phy_rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n phy_rst_n}]

# scan ports
# scan_en is held at 0, so these ports carry no data here; a 100 ps budget on the clock of each chain
# keeps their ends timed. The flow stitches chains 0 to 6 on core_clk and 7 to 11 on phy_clk.
set core_scan_in {}
set core_scan_out {}
set phy_scan_in {}
set phy_scan_out {}
for {set chain 0} {$chain < 12} {incr chain} {
  set domain [expr {$chain < 7 ? "core" : "phy"}]
  lappend ${domain}_scan_in "scan_in\[$chain\]"
  lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set scan_budget 100
foreach {outside ins outs} [list $core_outside $core_scan_in $core_scan_out $phy_outside $phy_scan_in $phy_scan_out] {
  set_input_delay {*}$outside -max $scan_budget [get_ports $ins]
  set_input_delay {*}$outside -min 0 [get_ports $ins]
  set_output_delay {*}$outside -max $scan_budget [get_ports $outs]
  set_output_delay {*}$outside -min 0 [get_ports $outs]
}
