ifndef LPM_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)
endif

TOP_BUILD := $(LPM_BUILD)/brezno_lpm
TOP_THREADS := 6

# threshold flavours: synthesis maps to the free ones, and the layout's repair may also take the
# limited one, for the logic-deep paths of the arbiter and the flow table's reads
export TOP_VTS := $(LPM_FREE_VTS) $(LPM_LIMITED_VTS)
TOP_VT_TAGS := $(patsubst %VT,%,$(TOP_VTS))
TOP_FLOW_DIR := $(LPM_ROOT)/flow/brezno_lpm

# top sources: every module but the partition's body, which stands as a black box
TOP_RTL ?= $(LPM_ROOT)/rtl/lpm_pkg.sv $(filter-out %/lpm_pkg.sv,$(wildcard $(LPM_ROOT)/rtl/*.sv))
TOP_SOURCES := $(TOP_BUILD)/sources.txt
$(shell mkdir -p $(TOP_BUILD) && echo $(TOP_RTL) | cmp -s - $(TOP_SOURCES) || echo $(TOP_RTL) > $(TOP_SOURCES))

# partition views: copies of the partition's final views once they are written, else stand-ins from
# its newest database; they follow the partition only on make brezno_lpm-views, so that the top
# never reruns the partition's flow nor its own on every new partition
TOP_PARTITION_VIEWS := $(TOP_BUILD)/partition
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/lpm_port.lef
TOP_PARTITION_LIB := $(TOP_PARTITION_VIEWS)/lpm_port_slow.lib
TOP_PARTITION_FAST_LIB := $(TOP_PARTITION_VIEWS)/lpm_port_fast.lib
# the GDS is named whether or not it is there yet, since make reads its names before the views are
# copied: as a wildcard it came out empty in a build from scratch, and the top's GDS then held an
# empty lpm_port, which sign-off's lvs check failed (the partition is not drawn as in its library)
TOP_PARTITION_GDS := $(TOP_PARTITION_VIEWS)/lpm_port.gds
$(TOP_PARTITION_LEF):
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/flow.mk brezno_lpm-views
$(TOP_PARTITION_LIB) $(TOP_PARTITION_FAST_LIB): $(TOP_PARTITION_LEF)
$(TOP_PARTITION_GDS): $(TOP_PARTITION_LEF)
	@test -f $@ || { echo "no partition GDS: the top's GDS needs the routed partition (make lpm_port-final brezno_lpm-views)"; exit 1; }

.PHONY: brezno_lpm-views
brezno_lpm-views:
	@mkdir -p $(TOP_PARTITION_VIEWS)
	@if test -f $(LPM_BUILD)/lpm_port/final/lpm_port.gds; then \
	  echo "partition views from $(LPM_BUILD)/lpm_port/final"; \
	  for view in lpm_port.lef lpm_port_slow.lib lpm_port_fast.lib lpm_port_typical.lib lpm_port.gds; do \
	    cmp -s $(LPM_BUILD)/lpm_port/final/$$view $(TOP_PARTITION_VIEWS)/$$view || cp $(LPM_BUILD)/lpm_port/final/$$view $(TOP_PARTITION_VIEWS)/ || exit 1; \
	  done; \
	  exit 0; \
	fi; \
	database=; for stage in 3_place 3_3_place_gp 2_floorplan; do \
	  test -z "$$database" -a -f $(LPM_PORT_RESULTS)/$$stage.odb && database=$(LPM_PORT_RESULTS)/$$stage.odb; \
	done; \
	test -n "$$database" || { echo "no partition database yet: make lpm_port-place first"; exit 1; }; \
	echo "partition stand-in views from $$database"; \
	for corner in slow fast; do \
	  libs="$(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_SS))"; \
	  test $$corner = fast && libs="$(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_FF))"; \
	  PARTITION_ODB=$$database PARTITION_SDC=$(LPM_ROOT)/constraints/lpm_port.func.sdc PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	    LPM_TIMING_VIEW=1 PARTITION_CORNER=$$corner PARTITION_LIBS="$$libs $(LPM_SRAM_LIB)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(PNR_EXE) -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/partition_views.tcl > $(TOP_PARTITION_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_PARTITION_VIEWS)/views_$$corner.log; exit 1; }; \
	done
export TOP_PARTITION_LEF TOP_PARTITION_LIB TOP_PARTITION_FAST_LIB TOP_PARTITION_GDS

include $(LPM_ROOT)/tools/brezno_lpm.mk

# the stock flow, one make call a stage, as for the partition; a trial with other settings on
# the command line takes a variant of its own, e.g. TOP_VARIANT=band100 CROSSBAR_BAND_UM=100
TOP_VARIANT ?= base
TOP_CONFIG := $(TOP_FLOW_DIR)/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/brezno_lpm/$(TOP_VARIANT)
TOP_LOGS := $(TOP_BUILD)/orfs/logs/asap7/brezno_lpm/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_BUILD)/reports/$(TOP_VARIANT)
TOP_FLOW = $(MAKE) --no-print-directory -C $(LPM_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)/orfs FLOW_VARIANT=$(TOP_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/usr/bin/false DONT_USE_CELLS="$(filter $(addprefix %_,$(TOP_VT_TAGS)),$(LPM_DONT_USE_CELLS))" \
  LPM_ROOT=$(LPM_ROOT) LPM_BUILD=$(LPM_BUILD) NUM_CORES=$(TOP_THREADS)

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH)/brezno_lpm.v $(LPM_ROOT)/constraints/brezno_lpm.func.sdc $(LPM_ROOT)/constraints/brezno_lpm.layout.sdc $(TOP_CONFIG) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_FLOW_DIR)/layer_rc.tcl
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/brezno_lpm.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(LPM_ROOT)/constraints/brezno_lpm.layout.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(addprefix $(TOP_FLOW_DIR)/,die.tcl strip.tcl partitions.tcl regions.tcl channels.tcl pdn.tcl post_pdn.tcl pins.tcl bumps.tcl clock_muxes.tcl) $(addprefix $(LPM_ROOT)/flow/,scan_swap.tcl scan_common.tcl)
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_2_place_iop.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_DIR)/scan_stitch.tcl
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/3_2_place_iop.odb $(TOP_FLOW_DIR)/release_regions.tcl
	$(TOP_FLOW) do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW_DIR)/place_repair.tcl
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# from the tree on, both corners and one target a stage, each restarting from the stage before it; the
# tree's options stand in a file that is rewritten only when they change, so that new options build
# the tree again
TOP_LATE_FLOW = $(TOP_FLOW) TOP_LATE_STAGES=1 CTS_ARGS='$(TOP_CTS_ARGS)'
TOP_CTS_ARGS_FILE := $(TOP_BUILD)/cts_args.txt
$(shell mkdir -p $(TOP_BUILD) && echo '$(TOP_CTS_ARGS)' | cmp -s - $(TOP_CTS_ARGS_FILE) || echo '$(TOP_CTS_ARGS)' > $(TOP_CTS_ARGS_FILE))
TOP_ROUTE_SETTINGS := $(TOP_FLOW_DIR)/route.mk

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_ROUTE_SETTINGS) $(TOP_FLOW_DIR)/post_cts.tcl $(TOP_FLOW_DIR)/port_buffers.tcl \
  $(LPM_ROOT)/tools/brezno_lpm_estimates.tcl \
  $(LPM_ROOT)/constraints/brezno_lpm.flow.sdc $(TOP_PARTITION_FAST_LIB) $(TOP_CTS_ARGS_FILE)
	$(TOP_LATE_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/layers.mk $(TOP_FLOW_DIR)/port_buffers.tcl
	$(TOP_LATE_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(LPM_ROOT)/tools/routed_repair.tcl
	$(TOP_LATE_FLOW) do-5_2_route

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb
	$(TOP_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_DIR)/layer_rc.tcl $(TOP_FLOW_DIR)/final_timing.tcl
	$(TOP_LATE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_PARTITION_GDS)
	$(TOP_LATE_FLOW) do-gds

include $(TOP_FLOW_DIR)/layers.mk

# the layout for sign-off, as DEF, and its GDS merged with the partitions'
TOP_FINAL := $(TOP_BUILD)/final
$(TOP_FINAL)/brezno_lpm.def: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL)/brezno_lpm.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	cp $< $@

# feed points for the sign-off drop analysis, as its power.sources
$(TOP_BUILD)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml $@

# timing of the placed top at the slow corner, and the router's use of the crossbar band
$(TOP_REPORTS)/place_timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/report_timing.tcl $(TOP_FLOW_DIR)/layer_rc.tcl
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_ODB=$< TOP_SDC=$(LPM_ROOT)/constraints/brezno_lpm.layout.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_LAYER_RC=$(TOP_FLOW_DIR)/layer_rc.tcl \
	  TOP_LIBS="$(foreach vt,$(TOP_VTS),$(LPM_LIBS_$(vt)_SS)) $(TOP_PARTITION_LIB)" \
	  $(PNR_EXE) -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^read\|generated-by' $@.log > $@
	sed -n '/^worst slack/,/^Startpoint/p' $@ | grep -v '^Startpoint'

$(TOP_REPORTS)/band.txt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_DIR)/band_blockages.tcl $(TOP_FLOW_DIR)/band_usage.py $(TOP_FLOW_DIR)/layers.mk
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_ODB=$< BLOCKAGES=$(TOP_REPORTS)/blockages.txt \
	  $(PNR_EXE) -no_splash -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/band_blockages.tcl > $(TOP_REPORTS)/blockages.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/blockages.log; exit 1; }
	python3 $(TOP_FLOW_DIR)/band_usage.py --guides $(TOP_RESULTS)/route.guide --blockages $(TOP_REPORTS)/blockages.txt \
	  --adjustment "$(TOP_LAYER_ADJUSTMENTS)" --picture $(TOP_REPORTS)/congestion.png > $@
	cat $@

# a picture of the placed top
TOP_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ADDITIONAL_LEFS=$(TOP_PARTITION_LEF) \
  openroad -no_splash -exit $(TOP_FLOW_DIR)/picture.tcl
$(TOP_REPORTS)/placed.png: $(TOP_RESULTS)/3_place.def $(TOP_FLOW_DIR)/picture.tcl
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_DEF=$< LAYOUT_PNG=$@ PICTURE_UM_PER_PIXEL=0.5 $(TOP_PICTURE) > $@.log 2>&1 || { tail $@.log; exit 1; }

$(TOP_REPORTS)/routed.png: $(TOP_FINAL)/brezno_lpm.def $(TOP_FLOW_DIR)/picture.tcl
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_DEF=$< LAYOUT_PNG=$@ PICTURE_UM_PER_PIXEL=0.5 $(TOP_PICTURE) > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: brezno_lpm-synth brezno_lpm-floorplan brezno_lpm-place brezno_lpm-cts brezno_lpm-grt brezno_lpm-route brezno_lpm-final brezno_lpm-reports
brezno_lpm-synth: $(TOP_SYNTH)/brezno_lpm.v
brezno_lpm-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/power_sources.toml
brezno_lpm-place: $(TOP_RESULTS)/3_place.def
brezno_lpm-cts: $(TOP_RESULTS)/4_cts.odb
brezno_lpm-grt: $(TOP_RESULTS)/5_1_grt.odb
brezno_lpm-route: $(TOP_RESULTS)/5_route.odb
brezno_lpm-final: $(TOP_FINAL)/brezno_lpm.def $(TOP_FINAL)/brezno_lpm.gds $(TOP_BUILD)/power_sources.toml $(TOP_REPORTS)/routed.png
brezno_lpm-reports: $(TOP_REPORTS)/place_timing.txt $(TOP_REPORTS)/placed.png $(TOP_REPORTS)/band.txt
