# the stock report reads the extracted parasitics once for both corners, so each corner's are read
# again before the figures of the run record
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
report_check_types -violators
report_clock_skew -setup
report_clock_skew -hold
