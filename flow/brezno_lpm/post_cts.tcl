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

# hold is repaired with the delay cells, which the dont-use list bars from every other repair
repair_timing_helper -setup
unset_dont_use $::env(LPM_HOLD_BUFFERS)
repair_timing_helper -hold
set_dont_use $::env(LPM_HOLD_BUFFERS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
