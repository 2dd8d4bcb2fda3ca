# the last hold misses, a few picoseconds on port inputs at the fast corner, show only on extracted
# wires; the routed design is repaired on the extraction rules that sign-off also reads, and each
# round is routed and extracted again. At a hold margin of zero or more the repair also pads every
# endpoint that meets hold narrowly, which put 5,182 delay cells on run brezno_lpm_r20's routed top
# after global route; just below zero it mends real misses only
repair_routed_timing -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min

# scripted edits of the routed design, pairs of instance and cell from the flow's settings, for the
# last misses that sign-off reads after the repair; each changed cell is placed and its nets routed
# again, and the design is extracted anew
if {[llength $::env(TOP_ROUTED_EDITS)]} {
  follow_edits
  foreach {instance cell} $::env(TOP_ROUTED_EDITS) {
    set found [[ord::get_db_block] findInst $instance]
    if {$found eq "NULL"} {
      error "routed edits: no instance $instance in this layout, whose edits must be named anew"
    }
    set kept [$found isDoNotTouch]
    unset_dont_touch [get_cells $instance]
    replace_cell $instance $cell
    if {$kept} {
      set_dont_touch [get_cells $instance]
    }
  }
  puts "routed edits: [follow_edits -detailed -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"
  report_worst_slack -max
  report_worst_slack -min
}
