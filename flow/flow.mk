LPM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LPM_BUILD := $(LPM_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
export LPM_ROOT LPM_BUILD

# technology set-up from the installed kit
$(LPM_BUILD)/tech/settings.mk $(LPM_BUILD)/tech/settings.tcl: $(LPM_ROOT)/flow/tech/make_tech.py
	python3 $< --platform $(FLOW_HOME)/platforms/asap7 --out $(LPM_BUILD)/tech
include $(LPM_BUILD)/tech/settings.mk

.PHONY: tech
tech: $(LPM_BUILD)/tech/settings.mk

# partition sources as the design file lists them, taken from a commit (LPM_PORT_REV) so that edits
# in progress in the working tree stay out of the layout; each file is copied out only when its
# content changes. LPM_PORT_RTL may name another body for a trial.
LPM_PORT_REV ?= HEAD
LPM_PORT_RTL_DIR := $(LPM_BUILD)/lpm_port/rtl
LPM_PORT_FILES := $(shell cd $(LPM_ROOT) && git show $(LPM_PORT_REV):designs/lpm_port.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
$(foreach file,$(LPM_PORT_FILES),$(shell mkdir -p $(LPM_PORT_RTL_DIR) && cd $(LPM_ROOT) && { git show $(LPM_PORT_REV):$(file) | cmp -s - $(LPM_PORT_RTL_DIR)/$(notdir $(file)) || git show $(LPM_PORT_REV):$(file) > $(LPM_PORT_RTL_DIR)/$(notdir $(file)); }))
$(shell cd $(LPM_ROOT) && git log -1 --format='%h %s' $(LPM_PORT_REV) -- $(LPM_PORT_FILES) designs/lpm_port.json | cmp -s - $(LPM_PORT_RTL_DIR)/commit || git log -1 --format='%h %s' $(LPM_PORT_REV) -- $(LPM_PORT_FILES) designs/lpm_port.json > $(LPM_PORT_RTL_DIR)/commit)
LPM_PORT_RTL ?= $(addprefix $(LPM_PORT_RTL_DIR)/,$(notdir $(LPM_PORT_FILES)))

# the sources' names and checksums stand in a file that is rewritten only when they change, so
# synthesis reruns on new content and not on a checkout that only touches the dates
LPM_PORT_SOURCES := $(LPM_BUILD)/lpm_port/sources.txt
$(shell mkdir -p $(LPM_BUILD)/lpm_port && sha256sum $(LPM_PORT_RTL) | cmp -s - $(LPM_PORT_SOURCES) || sha256sum $(LPM_PORT_RTL) > $(LPM_PORT_SOURCES))

# a trial with other settings on the command line takes a variant of its own, so that the hand-off in
# final stays as it is, e.g. LPM_PORT_VARIANT=rcfit LAYER_PARASITICS_FILE=...
LPM_PORT_VARIANT ?= base
LPM_PORT_RESULTS := $(LPM_BUILD)/lpm_port/orfs/results/asap7/lpm_port/$(LPM_PORT_VARIANT)
LPM_PORT_FINAL := $(LPM_BUILD)/lpm_port/final$(if $(filter-out base,$(LPM_PORT_VARIANT)),_$(LPM_PORT_VARIANT))
include $(LPM_ROOT)/tools/tools.mk

# Liberty of each corner for the partition's timing views, the SRAM's typical view in all
LPM_PORT_VIEW_LIBS_slow = $(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_SS)) $(LPM_SRAM_LIB)
LPM_PORT_VIEW_LIBS_typical = $(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_TT)) $(LPM_SRAM_LIB)
LPM_PORT_VIEW_LIBS_fast = $(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_FF)) $(LPM_SRAM_LIB)

# the core at the outline frozen at RTL freeze (the plan, "Outline at RTL freeze"); the script reports
# the utilization that the synthesized netlist gives in it, and sizes a core from the netlist when
# LPM_PORT_CORE_UM is empty
LPM_PORT_CORE_UM ?= 92.340 202.500
$(LPM_BUILD)/lpm_port/floorplan.mk: $(LPM_PORT_SYNTH)/lpm_port.v $(LPM_ROOT)/flow/lpm_port/size_core.py $(LPM_BUILD)/lpm_port/core_um.txt
	python3 $(LPM_ROOT)/flow/lpm_port/size_core.py --netlist $< --out $@ $(if $(strip $(LPM_PORT_CORE_UM)),--core $(LPM_PORT_CORE_UM)) \
	  $(foreach vt,RVT LVT SLVT,--lef $(LPM_LEF_$(vt))) --lef $(LPM_SRAM_LEF)

$(shell mkdir -p $(LPM_BUILD)/lpm_port && echo "$(strip $(LPM_PORT_CORE_UM))" | cmp -s - $(LPM_BUILD)/lpm_port/core_um.txt || echo "$(strip $(LPM_PORT_CORE_UM))" > $(LPM_BUILD)/lpm_port/core_um.txt)

# the stock flow, one make call a stage, so a change reruns only the stages after it
LPM_PORT_CONFIG := $(LPM_ROOT)/flow/lpm_port/config.mk
LPM_PORT_FLOW = $(MAKE) --no-print-directory -C $(LPM_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LPM_PORT_CONFIG) WORK_HOME=$(LPM_BUILD)/lpm_port/orfs FLOW_VARIANT=$(LPM_PORT_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/usr/bin/false DONT_USE_CELLS="$(filter $(addprefix %_,$(LPM_FREE_VT_TAGS)),$(LPM_DONT_USE_CELLS))" \
  LPM_ROOT=$(LPM_ROOT) LPM_BUILD=$(LPM_BUILD) NUM_CORES=$(THREADS)

$(LPM_PORT_RESULTS)/1_synth.odb: $(LPM_PORT_SYNTH)/lpm_port.v $(LPM_ROOT)/constraints/lpm_port.func.sdc $(LPM_ROOT)/constraints/lpm_port.flow.sdc $(LPM_PORT_CONFIG) $(LPM_BUILD)/lpm_port/floorplan.mk $(LPM_ROOT)/flow/lpm_port/layer_rc.tcl
	@mkdir -p $(LPM_PORT_RESULTS)
	cp $(LPM_PORT_SYNTH)/lpm_port.v $(LPM_PORT_RESULTS)/1_2_yosys.v
	cp $(LPM_ROOT)/constraints/lpm_port.flow.sdc $(LPM_PORT_RESULTS)/1_2_yosys.sdc
	$(LPM_PORT_FLOW) do-1_synth

$(LPM_PORT_RESULTS)/2_floorplan.odb: $(LPM_PORT_RESULTS)/1_synth.odb $(addprefix $(LPM_ROOT)/flow/,lpm_port/pins.tcl lpm_port/macros.tcl lpm_port/pdn.tcl scan_swap.tcl scan_common.tcl)
	$(LPM_PORT_FLOW) do-floorplan

$(LPM_PORT_RESULTS)/3_2_place_iop.odb: $(LPM_PORT_RESULTS)/2_floorplan.odb $(LPM_ROOT)/flow/scan_stitch.tcl
	$(LPM_PORT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(LPM_PORT_RESULTS)/3_3_place_gp.odb: $(LPM_PORT_RESULTS)/3_2_place_iop.odb
	$(LPM_PORT_FLOW) do-3_3_place_gp

$(LPM_PORT_RESULTS)/3_place.odb: $(LPM_PORT_RESULTS)/3_3_place_gp.odb $(LPM_ROOT)/flow/lpm_port/place_repair.tcl
	$(LPM_PORT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LPM_PORT_RESULTS)/4_cts.odb: $(LPM_PORT_RESULTS)/3_place.odb $(addprefix $(LPM_ROOT)/flow/lpm_port/,cts.mk cts_before.tcl cts_after.tcl shift_mode.tcl) $(addprefix $(LPM_ROOT)/constraints/,lpm_port.shift.sdc lpm_port.shift_layout.sdc)
	$(LPM_PORT_FLOW) do-cts

$(LPM_PORT_RESULTS)/5_1_grt.odb: $(LPM_PORT_RESULTS)/4_cts.odb $(addprefix $(LPM_ROOT)/flow/lpm_port/,route.mk shift_mode.tcl global_route_before.tcl)
	$(LPM_PORT_FLOW) do-5_1_grt

$(LPM_PORT_RESULTS)/5_2_route.odb: $(LPM_PORT_RESULTS)/5_1_grt.odb
	$(LPM_PORT_FLOW) do-5_2_route

$(LPM_PORT_RESULTS)/5_route.odb: $(LPM_PORT_RESULTS)/5_2_route.odb
	$(LPM_PORT_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(LPM_PORT_RESULTS)/6_final.odb: $(LPM_PORT_RESULTS)/5_route.odb $(LPM_ROOT)/flow/lpm_port/final_timing.tcl
	$(LPM_PORT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LPM_PORT_RESULTS)/6_final.gds: $(LPM_PORT_RESULTS)/6_final.odb
	$(LPM_PORT_FLOW) do-gds

# hand-off: layout and views of the routed partition
$(LPM_PORT_FINAL)/lpm_port.def: $(LPM_PORT_RESULTS)/6_final.def
	@mkdir -p $(LPM_PORT_FINAL)
	cp $< $@

$(LPM_PORT_FINAL)/lpm_port.gds: $(LPM_PORT_RESULTS)/6_final.gds
	@mkdir -p $(LPM_PORT_FINAL)
	cp $< $@

# characterization route with M1 open to signals, which serves the fit of M1's resistance and
# capacitance alone; the partition itself routes signals from M2
LPM_PORT_M1_RESULTS := $(LPM_BUILD)/lpm_port/orfs/results/asap7/lpm_port/m1
.PHONY: lpm_port-m1-characterization
lpm_port-m1-characterization:
	$(MAKE) --no-print-directory LPM_PORT_VARIANT=m1 MIN_ROUTING_LAYER=M1 $(LPM_PORT_M1_RESULTS)/5_route.def

.PHONY: lpm_port-synth lpm_port-floorplan lpm_port-stitch lpm_port-global-place lpm_port-place
.PHONY: lpm_port-cts lpm_port-global-route lpm_port-route lpm_port-final
lpm_port-synth: $(LPM_PORT_SYNTH)/lpm_port.v $(LPM_PORT_SYNTH)/counts.txt
lpm_port-floorplan: $(LPM_PORT_RESULTS)/2_floorplan.odb
lpm_port-stitch: $(LPM_PORT_RESULTS)/3_2_place_iop.odb
lpm_port-global-place: $(LPM_PORT_RESULTS)/3_3_place_gp.def
lpm_port-place: $(LPM_PORT_RESULTS)/3_place.def
lpm_port-cts: $(LPM_PORT_RESULTS)/4_cts.def
lpm_port-global-route: $(LPM_PORT_RESULTS)/5_1_grt.def
lpm_port-route: $(LPM_PORT_RESULTS)/5_route.def
lpm_port-final: $(addprefix $(LPM_PORT_FINAL)/,lpm_port.def lpm_port.gds lpm_port.lef lpm_port_slow.lib lpm_port_fast.lib lpm_port_typical.lib)

# pictures of the placed and the routed partition for the run records
LPM_PORT_PICTURE = QT_QPA_PLATFORM=offscreen LPM_PICTURE=$@ LPM_DEF=$< \
  LPM_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LPM_FREE_VTS),$(LPM_LEF_$(vt))) $(LPM_SRAM_LEF)" \
  openroad -no_splash -exit $(LPM_ROOT)/flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(LPM_BUILD)/lpm_port/placed.png: $(LPM_PORT_RESULTS)/3_place.def $(LPM_ROOT)/flow/picture.tcl
	$(LPM_PORT_PICTURE)

# the routed picture at half the detail, since its wires would make a large file
$(LPM_BUILD)/lpm_port/routed.png: $(LPM_PORT_FINAL)/lpm_port.def $(LPM_ROOT)/flow/picture.tcl
	LPM_PICTURE_RESOLUTION=0.5 $(LPM_PORT_PICTURE)

.PHONY: lpm_port-picture lpm_port-routed-picture
lpm_port-picture: $(LPM_BUILD)/lpm_port/placed.png
lpm_port-routed-picture: $(LPM_BUILD)/lpm_port/routed.png

# clock, scan and pin targets of the routed partition
$(LPM_BUILD)/lpm_port/checks/routed.passed: $(LPM_PORT_FINAL)/lpm_port.def $(LPM_ROOT)/checks/lpm_port_routed.tcl
	@mkdir -p $(dir $@)
	LPM_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LPM_FREE_VTS),$(LPM_LEF_$(vt))) $(LPM_SRAM_LEF)" \
	  LPM_DEF=$< openroad -no_splash -exit $(LPM_ROOT)/checks/lpm_port_routed.tcl > $(basename $@).log 2>&1 \
	  || { grep -E '^FAIL|Error' $(basename $@).log | head -20; exit 1; }
	grep -E '/clk:|^scan_en|^routed check' $(basename $@).log
	touch $@
