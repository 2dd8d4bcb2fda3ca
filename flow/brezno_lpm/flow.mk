ifndef LPM_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow.mk)
endif

TOP_BUILD := $(LPM_BUILD)/brezno_lpm
TOP_FLOW_DIR := $(LPM_ROOT)/flow/brezno_lpm

# top sources: every module but the partition's body, which stands as a black box
TOP_RTL ?= $(LPM_ROOT)/rtl/lpm_pkg.sv $(filter-out %/lpm_pkg.sv,$(wildcard $(LPM_ROOT)/rtl/*.sv))
TOP_SOURCES := $(TOP_BUILD)/sources.txt
$(shell mkdir -p $(TOP_BUILD) && echo $(TOP_RTL) | cmp -s - $(TOP_SOURCES) || echo $(TOP_RTL) > $(TOP_SOURCES))

# partition views: the partition's own once written, else stand-ins from its newest database;
# these follow the partition only on make brezno_lpm-views, so that the top never reruns its flow
ifneq ($(wildcard $(LPM_BUILD)/lpm_port/views/lpm_port.lef),)
TOP_PARTITION_LEF := $(LPM_BUILD)/lpm_port/views/lpm_port.lef
TOP_PARTITION_LIB := $(LPM_BUILD)/lpm_port/views/lpm_port_slow.lib
else
TOP_PARTITION_LEF := $(TOP_BUILD)/partition/lpm_port.lef
TOP_PARTITION_LIB := $(TOP_BUILD)/partition/lpm_port_slow.lib
$(TOP_PARTITION_LIB): $(TOP_PARTITION_LEF)
$(TOP_PARTITION_LEF): $(TOP_FLOW_DIR)/partition_views.tcl
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/flow.mk brezno_lpm-views
endif

.PHONY: brezno_lpm-views
brezno_lpm-views:
	@mkdir -p $(TOP_BUILD)/partition
	@database=; for stage in 3_place 3_3_place_gp 2_floorplan; do \
	  test -z "$$database" -a -f $(LPM_PORT_RESULTS)/$$stage.odb && database=$(LPM_PORT_RESULTS)/$$stage.odb; \
	done; \
	test -n "$$database" || { echo "no partition database yet: make lpm_port-place first"; exit 1; }; \
	echo "partition views from $$database"; \
	PARTITION_ODB=$$database PARTITION_SDC=$(LPM_ROOT)/constraints/lpm_port.func.sdc PARTITION_VIEWS=$(TOP_BUILD)/partition LPM_TIMING_VIEW=1 \
	  PARTITION_LIBS="$(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_SS)) $(LPM_SRAM_LIB)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(TOP_FLOW_DIR)/partition_views.tcl > $(TOP_BUILD)/partition/views.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/partition/views.log; exit 1; }
export TOP_PARTITION_LEF TOP_PARTITION_LIB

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
  OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/usr/bin/false DONT_USE_CELLS="$(filter $(addprefix %_,$(LPM_FREE_VT_TAGS)),$(LPM_DONT_USE_CELLS))" \
  LPM_ROOT=$(LPM_ROOT) LPM_BUILD=$(LPM_BUILD) NUM_CORES=$(THREADS)

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH)/brezno_lpm.v $(LPM_ROOT)/constraints/brezno_lpm.func.sdc $(TOP_CONFIG) $(TOP_PARTITION_LEF)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/brezno_lpm.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(LPM_ROOT)/constraints/brezno_lpm.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(addprefix $(TOP_FLOW_DIR)/,die.tcl partitions.tcl regions.tcl pdn.tcl post_pdn.tcl pins.tcl bumps.tcl) $(addprefix $(LPM_ROOT)/flow/,scan_swap.tcl scan_common.tcl)
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_2_place_iop.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_DIR)/scan_stitch.tcl
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/3_2_place_iop.odb $(TOP_FLOW_DIR)/release_regions.tcl
	$(TOP_FLOW) do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW_DIR)/place_repair.tcl
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt

# feed points for the sign-off drop analysis, as its power.sources
$(TOP_BUILD)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_RESULTS)/power_sources.toml $@

# timing of the placed top at the slow corner, and the router's use of the crossbar band
$(TOP_REPORTS)/place_timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/report_timing.tcl
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_ODB=$< TOP_SDC=$(LPM_ROOT)/constraints/brezno_lpm.func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TOP_LIBS="$(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_SS)) $(TOP_PARTITION_LIB)" \
	  $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(TOP_FLOW_DIR)/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^read\|generated-by' $@.log > $@
	sed -n '/^worst slack/,/^Startpoint/p' $@ | grep -v '^Startpoint'

$(TOP_REPORTS)/band.txt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_DIR)/band_blockages.tcl $(TOP_FLOW_DIR)/band_usage.py
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_ODB=$< BLOCKAGES=$(TOP_REPORTS)/blockages.txt \
	  $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(TOP_FLOW_DIR)/band_blockages.tcl > $(TOP_REPORTS)/blockages.log 2>&1 \
	  || { tail -20 $(TOP_REPORTS)/blockages.log; exit 1; }
	python3 $(TOP_FLOW_DIR)/band_usage.py --guides $(TOP_RESULTS)/route.guide --blockages $(TOP_REPORTS)/blockages.txt \
	  --picture $(TOP_REPORTS)/congestion.png > $@
	cat $@

# a picture of the placed top
TOP_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ADDITIONAL_LEFS=$(TOP_PARTITION_LEF) \
  openroad -no_splash -exit $(TOP_FLOW_DIR)/picture.tcl
$(TOP_REPORTS)/placed.png: $(TOP_RESULTS)/3_place.def $(TOP_FLOW_DIR)/picture.tcl
	@mkdir -p $(TOP_REPORTS)
	LAYOUT_DEF=$< LAYOUT_PNG=$@ PICTURE_UM_PER_PIXEL=0.5 $(TOP_PICTURE) > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: brezno_lpm-synth brezno_lpm-floorplan brezno_lpm-place brezno_lpm-grt brezno_lpm-reports
brezno_lpm-synth: $(TOP_SYNTH)/brezno_lpm.v
brezno_lpm-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/power_sources.toml
brezno_lpm-place: $(TOP_RESULTS)/3_place.def
brezno_lpm-grt: $(TOP_RESULTS)/5_1_grt.odb
brezno_lpm-reports: $(TOP_REPORTS)/place_timing.txt $(TOP_REPORTS)/placed.png $(TOP_REPORTS)/band.txt
