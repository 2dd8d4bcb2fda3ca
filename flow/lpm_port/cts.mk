# clock trees on the technology set-up's buffers, skew bounded so that the port registers stay near
# the mean arrival that the port budgets count from
export CTS_BUF_LIST = $(LPM_CLOCK_BUFFERS)
export LPM_MAX_SKEW = 25
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew $(LPM_MAX_SKEW) -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = $(LPM_ROOT)/flow/lpm_port/cts_before.tcl
export POST_CTS_TCL = $(LPM_ROOT)/flow/lpm_port/cts_after.tcl

# repair once the SRAMs are on the tree and the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export LPM_HOLD_BUFFER_PERCENT = 40
