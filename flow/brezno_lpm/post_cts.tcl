# port budgets count from the registers' mean arrival, which exists only once the tree is built,
# so the constraints are read again before the repair that the stage itself skips
uplevel #0 {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the partitions' lane inputs need about 220 ps of hold at the slow corner, counted from the PHY
# clock's edge at the pin, and their scan inputs a little, and repair leaves these paths from a port
# into a partition alone; each gets a chain of delay cells before its pin instead
set delay_cell [lindex $::env(LPM_HOLD_BUFFERS) end]
set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == lpm_port" *] -filter "direction == input"]
set partition_inputs [lmap pin $partition_inputs {get_full_name $pin}]
foreach {pattern cells} [list {/lane_(rx_data|rx_valid|relock_done)\[} $::env(TOP_LANE_HOLD_CELLS) {/scan_in\[} $::env(TOP_SCAN_HOLD_CELLS)] {
  set pins [lsearch -all -inline -regexp $partition_inputs $pattern]
  foreach pin $pins {
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name port_hold
    }
  }
  puts "[llength $pins] partition inputs like $pattern, $cells delay cells each"
}

# in shift every clock comes from scan_clk, and a partition's lane outputs must then hold past the
# top's mean core clock arrival, which lies about 220 ps after the partition's PHY clock pin; func,
# which the flow times, counts these outputs from the PHY clock port instead, so each gets the
# smallest delay cell here. lane_pd_req leaves a synchronizer with little logic behind it, and the
# lane data and valid outputs missed by up to 8.2 ps at 254 pins on the partition of run lpm_port_r15
set request_pins [get_pins -of_objects [get_cells -filter "ref_name == lpm_port" *] -filter "direction == output"]
set request_pins [lsearch -all -inline -regexp [lmap pin $request_pins {get_full_name $pin}] {/lane_(pd_req|tx_data|tx_valid)\[}]
foreach pin $request_pins {
  for {set cell 0} {$cell < $::env(TOP_REQUEST_HOLD_CELLS)} {incr cell} {
    set_dont_touch [insert_buffer -buffer_cell [lindex $::env(LPM_HOLD_BUFFERS) 0] -net [get_nets -of_objects [get_pins $pin]] -buffer_name request_hold -net_name request_hold]
  }
}
puts "[llength $request_pins] partition lane outputs, $::env(TOP_REQUEST_HOLD_CELLS) smallest delay cells each"

# the input buffers that placement repair took out come back after global route, so they are put
# in here too, and the tree stage times and pads those inputs as they will be routed
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

# hold is repaired with the delay cells, which the dont-use list bars from every other repair
repair_timing_helper -setup
unset_dont_use $::env(LPM_HOLD_BUFFERS)
# about 12,000 endpoints need hold cells after the tree, more than the repair's default share of
# the design lets it insert
repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
set_dont_use $::env(LPM_HOLD_BUFFERS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
