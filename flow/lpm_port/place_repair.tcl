# placement repair aims past the port budgets by the edge margin, since the clock derate falls on
# paths across the partition edge only once the tree is built
uplevel #0 {
  source $::env(LPM_SDC_FILE)
  set edge_margin $::env(LPM_EDGE_MARGIN)
  set_input_delay {*}$core_outside -max [expr {$host_budget + $edge_margin}] $host_inputs
  set_input_delay {*}$core_outside -max [expr {$hint_budget + $edge_margin}] [get_ports host_wake_hint]
  set_output_delay {*}$core_outside -max [expr {$host_budget + $edge_margin}] $host_outputs
  set_input_delay {*}$phy_outside -max [expr {$lane_budget + $edge_margin}] $lane_inputs
  set_output_delay {*}$phy_outside -max [expr {$lane_output_budget + $edge_margin}] $lane_outputs
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max

# back to the budgets as written
uplevel #0 {
  source $::env(LPM_SDC_FILE)
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
