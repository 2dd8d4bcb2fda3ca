source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
for {set port 0} {$port < 6} {incr port} {
  create_clock -name phy_clk_$port -period 1000 [get_ports phy_clk_$port]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the clock muxes pass the functional clocks and the reset synchronizers are in use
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

# switch core, core_clk
set switch_inputs [get_ports {sw_tx_valid[*] sw_tx_data[*] sw_wake_hint[*]}]
set switch_outputs [get_ports {sw_tx_ready[*] sw_rx_valid[*] sw_rx_data[*] sw_rx_crc_err[*] sw_port_state[*]}]
set switch_budget 410
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $switch_budget $switch_inputs
set_input_delay {*}$core_outside -min 0 $switch_inputs
set_output_delay {*}$core_outside -max $switch_budget $switch_outputs
set_output_delay {*}$core_outside -min 0 $switch_outputs

# scan clock pin
# the clock muxes pass the functional clocks here, so scan_clk reaches no register; it is held like
# the other test pins
set_input_delay {*}$core_outside -max 100 [get_ports scan_clk]
set_input_delay {*}$core_outside -min 0 [get_ports scan_clk]

# PHYs, one phy_clk_N for each port's slice of the lane buses
set lane_budget 350
proc lane_bits {names port width} {
  set bits {}
  foreach name $names {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}
for {set port 0} {$port < 6} {incr port} {
  set lane_inputs [get_ports [concat [lane_bits lane_rx_data $port 256] [lane_bits {lane_rx_valid lane_relock_done} $port 4]]]
  set lane_outputs [get_ports [concat [lane_bits lane_tx_data $port 256] [lane_bits {lane_tx_valid lane_pd_req} $port 4]]]
  set phy_outside [at_mean_arrival phy_clk_$port]
  set_input_delay {*}$phy_outside -max $lane_budget $lane_inputs
  set_input_delay {*}$phy_outside -min 0 $lane_inputs
  set_output_delay {*}$phy_outside -max $lane_budget $lane_outputs
  set_output_delay {*}$phy_outside -min 0 $lane_outputs
}

# resets
# each reset asserts asynchronously into synchronizers of both domains and releases through them,
# so its assertion paths get the shorter period of the two as a bound, up to the partition pins
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# the same into the partitions, whose pins end the path at this level
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_port*/core_rst_n}]
for {set port 0} {$port < 6} {incr port} {
  # the same for each PHY-side reset, which goes straight to its partition
  set_max_delay 909 -ignore_clock_latency -from [get_ports phy_rst_n_$port] -to [get_pins u_port$port/phy_rst_n]
}
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n phy_rst_n_*}]

# scan ports
# scan_en is held at 0, so these ports carry no data here; a 100 ps budget on the clock of each chain
# keeps their ends timed. The top's own chains, the ports ahead of the partitions' twelve each, run
# on core_clk, and of each partition's twelve the first seven on core_clk and the last five on its
# phy_clk_N.
set port_chains 12
set top_chains [expr {[llength [get_ports scan_in*]] - 6 * $port_chains}]
set scan_budget 100
set core_outside [at_mean_arrival core_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
for {set port 0} {$port < 6} {incr port} {
  set phy_scan_in {}
  set phy_scan_out {}
  for {set chain 0} {$chain < $port_chains} {incr chain} {
    set bit [expr {$top_chains + $port_chains * $port + $chain}]
    if {$chain < 7} {
      lappend core_scan_in "scan_in\[$bit\]"
      lappend core_scan_out "scan_out\[$bit\]"
    } else {
      lappend phy_scan_in "scan_in\[$bit\]"
      lappend phy_scan_out "scan_out\[$bit\]"
    }
  }
  set phy_outside [at_mean_arrival phy_clk_$port]
  set_input_delay {*}$phy_outside -max $scan_budget [get_ports $phy_scan_in]
  set_input_delay {*}$phy_outside -min 0 [get_ports $phy_scan_in]
  set_output_delay {*}$phy_outside -max $scan_budget [get_ports $phy_scan_out]
  set_output_delay {*}$phy_outside -min 0 [get_ports $phy_scan_out]
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
