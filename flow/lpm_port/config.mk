include $(LPM_BUILD)/tech/settings.mk

export DESIGN_NAME = lpm_port
export DESIGN_NICKNAME = lpm_port
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES = $(LPM_BUILD)/lpm_port/synth/lpm_port.v
export SDC_FILE = $(LPM_ROOT)/constraints/lpm_port.flow.sdc
export LPM_SDC_FILE = $(SDC_FILE)
export LPM_SHIFT_SDC_FILE = $(LPM_ROOT)/constraints/lpm_port.shift_layout.sdc
export ADDITIONAL_LEFS = $(LPM_SRAM_LEF)
export ADDITIONAL_LIBS = $(LPM_SRAM_LIB)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LPM_SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LPM_SRAM_LIB)
export ASAP7_USE_VT = $(LPM_FREE_VTS)
export NUM_CORES = 4
export OR_SEED = 1

# floorplan, the core sized from the synthesized netlist
include $(LPM_BUILD)/lpm_port/floorplan.mk
export FOOTPRINT_TCL = $(LPM_ROOT)/flow/lpm_port/pins.tcl
export POST_FLOORPLAN_TCL = $(LPM_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LPM_ROOT)/flow/lpm_port/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LPM_ROOT)/flow/lpm_port/pdn.tcl
# strap width, spacing, pitch and offset
export LPM_M5_STRAP = 0.12 0.072 5.4 0.3
export LPM_M6_STRAP = 0.288 0.096 5.4 0.513

# layers; wire resistance and capacitance per layer as fitted to the kit's extraction of the routed
# partition, in place of the platform's values, which read M2 to M4 13 to 55% too resistive
export LAYER_PARASITICS_FILE = $(LPM_ROOT)/flow/lpm_port/layer_rc.tcl
export MIN_ROUTING_LAYER = $(LPM_PORT_MIN_LAYER)
export MAX_ROUTING_LAYER = $(LPM_PORT_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER = M4

# scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LPM_ROOT)/flow/scan_stitch.tcl
export LPM_SCAN_MAX_FLOPS = 1000
# chains 0 to 6 on core_clk, 7 to 11 on phy_clk, as the constraints time the scan ports
export LPM_SCAN_SPLIT = core_clk 7 phy_clk 5
export LPM_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# repair keeps a fifth of the slew limit in hand: on the frozen outline the flow's own estimate left
# 20 scan enable and data pins at the slow corner up to 25 ps over the 320 ps limit at sign-off
export SLEW_MARGIN = 20

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(LPM_ROOT)/flow/lpm_port/place_repair.tcl
export LPM_EDGE_MARGIN = 40

# later stages, each in a file of its own so that a change reruns only from its stage
include $(LPM_ROOT)/flow/lpm_port/cts.mk
include $(LPM_ROOT)/flow/lpm_port/route.mk
