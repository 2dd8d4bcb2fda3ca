source /opt/signoff/sdc.tcl

# clocks
# the top's muxes put scan_clk on both clock pins, so one clock of that name spans both domains
create_clock -name scan_clk -period 10000 [get_ports {core_clk phy_clk}]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the tester holds scan_mode for the whole test, which bypasses the reset synchronizers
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
set test_inputs [get_ports {scan_in[*] core_rst_n phy_rst_n host_tx_valid host_tx_data[*] host_wake_hint host_cfg_valid host_cfg_addr[*] host_cfg_data[*] lane_rx_data[*] lane_rx_valid[*] lane_relock_done[*]}]
set test_outputs [get_ports {scan_out[*] host_tx_credit host_rx_valid host_rx_data[*] host_rx_crc_err host_port_state[*] lane_tx_data[*] lane_tx_valid[*] lane_pd_req[*]}]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 2000 $test_outputs
set_output_delay {*}$tester -min 0 $test_outputs
