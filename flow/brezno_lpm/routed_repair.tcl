# the last hold misses, a few picoseconds on port inputs at the fast corner, show only on extracted
# wires; the routed design is repaired on the extraction rules that sign-off also reads, and each
# round is routed and extracted again
repair_routed_timing -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
