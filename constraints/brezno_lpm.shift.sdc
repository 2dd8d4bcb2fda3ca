source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the clock muxes pass scan_clk and the reset synchronizers are bypassed for the whole test
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its SI input while shifting, and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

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

# tester ports, scan_clk
# the tester drives and strobes every other pin a fifth of the shift period from the clock
set test_inputs [get_ports {scan_in[*] core_rst_n phy_rst_n_* sw_tx_valid[*] sw_tx_data[*] sw_wake_hint[*] lane_rx_data[*] lane_rx_valid[*] lane_relock_done[*]}]
set test_outputs [get_ports {scan_out[*] sw_tx_ready[*] sw_rx_valid[*] sw_rx_data[*] sw_rx_crc_err[*] sw_port_state[*] lane_tx_data[*] lane_tx_valid[*] lane_pd_req[*]}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 2000 $test_outputs
set_output_delay {*}$tester -min 0 $test_outputs

# functional clock pins
# the clock muxes pass scan_clk here, so the functional clocks reach no register; the tester holds
# them like any other pin
set_input_delay {*}$tester -max 2000 [get_ports {core_clk phy_clk_*}]
set_input_delay {*}$tester -min 0 [get_ports {core_clk phy_clk_*}]

# resets
# an asynchronous assertion has no hold requirement, and the tester holds the resets while shifting
set_false_path -hold -from [get_ports {core_rst_n phy_rst_n_*}]
# so their assertion paths get the shift period as a bound
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n phy_rst_n_*}]
