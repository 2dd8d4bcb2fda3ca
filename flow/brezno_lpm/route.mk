# corners from the tree on: setup repaired at the slow one and hold at both, the partitions'
# views at each; placement is judged at the slow corner alone
ifeq ($(TOP_LATE_STAGES),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(foreach vt,$(TOP_VTS),$(LPM_LIBS_$(vt)_SS)) $(TOP_PARTITION_LIB)
export FAST_LIB_FILES = $(foreach vt,$(TOP_VTS),$(LPM_LIBS_$(vt)_FF)) $(TOP_PARTITION_FAST_LIB)
# from the tree on, estimates follow the kit's extraction rules as well as the fitted layer values.
# On the layer values alone the tree was balanced on leaf arrivals that strayed from extraction by
# 8 ps (one standard deviation), so its skew depended on the placement, and global route read the
# trunk's nets at about twice their extracted capacitance and the leaves 108 ps late, which misled
# its repair. With the rules the two estimates stray by 3 ps and 2 ps
export LAYER_PARASITICS_FILE = $(LPM_ROOT)/tools/brezno_lpm_estimates.tcl
endif
export SETUP_SLACK_MARGIN = 10
# hold is repaired after the tree to a margin that covers sign-off's reading of the port inputs, which
# lies up to about 12 ps below the router's, where both count from a reference register's arrival
export HOLD_SLACK_MARGIN = 16
export SKIP_REPORT_METRICS = 1

# clock tree, repaired once the constraints have been read again against it; the tree builder's
# own settings are in tools/brezno_lpm.mk
export CTS_BUF_LIST = $(LPM_CLOCK_BUFFERS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC = $(LPM_ROOT)/constraints/brezno_lpm.flow.sdc
export TOP_LANE_HOLD_CELLS = 4
export TOP_SCAN_HOLD_CELLS = 2
export TOP_REQUEST_HOLD_CELLS = 1
export TOP_HOLD_BUFFER_PERCENT = 40

# global route, with repair on its parasitics: the placement's estimate took the broadcast buses'
# long wires for far less than routed
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
include $(TOP_FLOW_DIR)/layers.mk
export TOP_LAYER_ADJUSTMENTS
export SKIP_INCREMENTAL_REPAIR = 0

# after the stage's last repair, a buffer on each input port that repair left without one
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export TOP_PORT_BUFFER = BUFx4f_ASAP7_75t_R

# the router ends with a few tens of tracks over in the gap and none short on any edge, which
# detailed route clears; TOP_ALLOW_CONGESTION=0 makes any overflow stop the run
TOP_ALLOW_CONGESTION ?= 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  $(if $(filter 1,$(TOP_ALLOW_CONGESTION)),-allow_congestion)

# the routed design's own repair on extracted wires, after detailed route; hold only where it
# misses, since the cells that it puts in after global route break the route's correlation
export POST_DETAIL_ROUTE_TCL = $(LPM_ROOT)/tools/routed_repair.tcl
export TOP_ROUTED_HOLD_MARGIN = -0.5
# sign-off read four stream column inputs 9.7 ps below this repair's own aim of 5 ps on the top of
# run brezno_lpm_r24, so it aims at 15
export TOP_ROUTED_SETUP_MARGIN = 15
# edits after the repair, pairs of instance and cell; the names are those of one build, so a new
# layout starts with none (run brezno_lpm_r24's two edits are in this file at commit 59b737a)
export TOP_ROUTED_EDITS =

# antennas mended after global and after detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# final report and GDS, with the partitions' own GDS once it is written
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl
ifneq ($(TOP_PARTITION_GDS),)
export ADDITIONAL_GDS = $(TOP_PARTITION_GDS)
else
export GDS_ALLOW_EMPTY = lpm_port
endif
