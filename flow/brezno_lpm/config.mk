include $(LPM_BUILD)/tech/settings.mk
export TOP_FLOW_DIR = $(LPM_ROOT)/flow/brezno_lpm

export DESIGN_NAME = brezno_lpm
export DESIGN_NICKNAME = brezno_lpm
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES = $(LPM_BUILD)/brezno_lpm/synth/brezno_lpm.v
export SDC_FILE = $(LPM_ROOT)/constraints/brezno_lpm.layout.sdc
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEF)
export ADDITIONAL_LIBS = $(TOP_PARTITION_LIB)
export CORNER = WC
export ASAP7_USE_VT = $(TOP_VTS)
export NUM_CORES = 6
export OR_SEED = 1

# floorplan: strip outline from the partition's size, partitions in a row on the south edge
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export STRIP_EDGE_UM = 5.94
export PARTITION_CHANNEL_UM = 12
export STRAP_PITCH_UM = 5.4
export PARTITION_TOP_LAYER = $(LPM_PORT_MAX_LAYER)
export SOUTH_BAND_UM = 8.64
export CROSSBAR_BAND_UM = 86.4
export CORE_MARGIN_UM = 0.54
export POST_FLOORPLAN_TCL = $(LPM_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export TOP_CENTRE_UM = 48
export TOP_TABLE_HALF_UM = 40
export TOP_TABLE_HALVES = u_flow_table.g_half[0]. u_flow_table.g_half[1].
export TOP_BRANCH_BUFFER = BUFx4f_ASAP7_75t_R
export PORT_STRIP_UM = 4.32
export MACRO_PLACE_HALO = 1.08 1.08
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/channels.tcl

# power grid up to M9, fed from bumps
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export BUMP_PITCH_UM = 50
export BUMP_PAD_UM = 16

# pins, placed after the grid so that they keep off its M5 straps
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl
export TOP_PIN_LAYER = M5

# layers; wire resistance and capacitance per layer as fitted to the kit's extraction of the routed
# top, in place of the platform's values, which read M2 to M4 13 to 56% too resistive and M6 and M7
# 13 to 25% short of their capacitance
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export MIN_ROUTING_LAYER = $(BREZNO_LPM_MIN_LAYER)
export MAX_ROUTING_LAYER = $(BREZNO_LPM_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = M4

# scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export TOP_SCAN_MAX_FLOPS = 1000

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/release_regions.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_PLACE_MARGIN = 40

# clock tree, routing and finishing
include $(TOP_FLOW_DIR)/route.mk
