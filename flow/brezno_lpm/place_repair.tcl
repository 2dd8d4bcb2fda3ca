# placement repair aims past the clock by the edge margin on every path: paths into and out of the
# partitions lose that much once the clock derate falls on them after the tree, and the top's own
# long paths have no measured loss yet
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_PLACE_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max
report_tns
