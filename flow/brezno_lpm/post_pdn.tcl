source $::env(TOP_FLOW_DIR)/pins.tcl
source $::env(TOP_FLOW_DIR)/bumps.tcl
source $::env(TOP_FLOW_DIR)/clock_muxes.tcl
