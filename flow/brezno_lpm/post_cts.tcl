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
