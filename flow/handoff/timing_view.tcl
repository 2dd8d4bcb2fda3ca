# one corner a session: with several loaded, every view takes the slow corner's clock to output
foreach lib $::env(LPM_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LPM_ODB)
read_spef $::env(LPM_SPEF)

# the constraints as after the tree, without the driving cell, which the model would count into every
# arc; the parasitics are read again since the loads set in the constraints replace theirs
set ::clock_tree_built 1
source $::env(LPM_SDC)
read_spef $::env(LPM_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(LPM_VIEW_NAME) -cell_name $::env(LPM_DESIGN) $::env(LPM_VIEW)
