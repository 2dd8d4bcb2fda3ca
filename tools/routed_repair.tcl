# the last hold misses, a few picoseconds on port inputs at the fast corner, show only on extracted
# wires; the routed design is repaired on the extraction rules that sign-off also reads, and each
# round is routed and extracted again. At a hold margin of zero or more the repair also pads every
# endpoint that meets hold narrowly, which put 5,182 delay cells on run brezno_lpm_r20's routed top
# after global route; just below zero it mends real misses only
repair_routed_timing -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
