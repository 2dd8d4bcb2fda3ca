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
# these budgets are ours, not locked. The top balances its registers to ours, so both levels count
# from about the same clock arrival here. The top keeps 410 ps of sw_* outside; its registers feed our
# host inputs and take our host outputs, and its port buffers and wires add about 40 ps where a pin
# goes straight to its port, so 450 ps lie outside. sw_wake_hint is the exception: it runs from the
# top's north edge through the band to our pin with no register, and the top's first routed run lost
# about 120 ps on that way (brezno_lpm_r15: -79.4 ps against 450 ps here), so 560 ps lie outside it
set host_inputs [get_ports {host_tx_valid host_tx_data[*] host_cfg_valid host_cfg_addr[*] host_cfg_data[*]}]
set host_outputs [get_ports {host_tx_credit host_rx_valid host_rx_data[*] host_rx_crc_err host_port_state[*]}]
set host_budget 450
set hint_budget 560
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_input_delay {*}$core_outside -max $hint_budget [get_ports host_wake_hint]
set_input_delay {*}$core_outside -min 0 [get_ports host_wake_hint]
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# PHY side, phy_clk
# the top has no register on a PHY clock, so its 350 ps of lane_* count from its phy_clk_N port, and
# our whole clock latency, the top's tree to our pin (about 100 ps) and ours inside (about 230 ps),
# falls inside its budget, beside about 60 ps through its south buffer band. Our lane outputs
# therefore leave 780 ps outside our registers' mean arrival: with that, an output reaches our pin
# at most about 420 ps after our phy_clk pin, where the top's first routed run had 451 ps to spare
# and ours gave 565 ps (brezno_lpm_r15, lane_pd_req). Lane inputs reach our pin about 300 ps before
# our registers' clock there, so 450 ps outside them is more than the top needs.
set lane_inputs [get_ports {lane_rx_data[*] lane_rx_valid[*] lane_relock_done[*]}]
set lane_outputs [get_ports {lane_tx_data[*] lane_tx_valid[*] lane_pd_req[*]}]
set lane_budget 450
set lane_output_budget 780
set phy_outside [at_mean_arrival phy_clk]
set_input_delay {*}$phy_outside -max $lane_budget $lane_inputs
set_input_delay {*}$phy_outside -min 0 $lane_inputs
set_output_delay {*}$phy_outside -max $lane_output_budget $lane_outputs
set_output_delay {*}$phy_outside -min 0 $lane_outputs

# crossings between core_clk and phy_clk
# the FIFO pointers and synchronized flags cross through two-flop synchronizers; the core side
# changes its Gray-coded pointers as often as every 909 ps, so the launching period, the shorter
# of the two, bounds every bit
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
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
