LPM_PORT_CHECKS := $(LPM_BUILD)/lpm_port/checks
LPM_PORT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LPM_FREE_VTS),$(LPM_LEF_$(vt))) $(LPM_SRAM_LEF)
LPM_PORT_LIBS = $(foreach vt,$(LPM_FREE_VTS),$(LPM_LIBS_$(vt)_SS)) $(LPM_SRAM_LIB)
LPM_PORT_FLOORPLAN_CHECK = LPM_LEFS="$(LPM_PORT_LEFS)" LPM_DEF=$(LPM_PORT_RESULTS)/3_place.def \
  openroad -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/checks/lpm_port_floorplan.tcl

# constraints, macros and supplies after global placement, in both modes
$(LPM_PORT_CHECKS)/setup_%.passed: $(LPM_PORT_RESULTS)/3_3_place_gp.def $(LPM_ROOT)/constraints/lpm_port.%.sdc $(LPM_ROOT)/checks/lpm_port_setup.tcl
	@mkdir -p $(LPM_PORT_CHECKS)
	LPM_LEFS="$(LPM_PORT_LEFS)" LPM_LIBS="$(LPM_PORT_LIBS)" LPM_DEF=$< LPM_MODE=$* LPM_SDC=$(LPM_ROOT)/constraints/lpm_port.$*.sdc \
	  openroad -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/checks/lpm_port_setup.tcl > $(LPM_PORT_CHECKS)/setup_$*.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(LPM_PORT_CHECKS)/setup_$*.log | head -20; exit 1; }
	tail -1 $(LPM_PORT_CHECKS)/setup_$*.log
	touch $@

# floorplan and scan targets on the placed partition
$(LPM_PORT_CHECKS)/floorplan.passed: $(LPM_PORT_RESULTS)/3_place.def $(LPM_ROOT)/checks/lpm_port_floorplan.tcl $(LPM_PORT_CONFIG)
	@mkdir -p $(LPM_PORT_CHECKS)
	LPM_SETTINGS="$(LPM_BUILD)/tech/settings.mk $(LPM_PORT_CONFIG)" LPM_EDIT=/dev/null $(LPM_PORT_FLOORPLAN_CHECK) \
	  > $(LPM_PORT_CHECKS)/floorplan.log 2>&1 || { grep -E '^FAIL|Error' $(LPM_PORT_CHECKS)/floorplan.log | head -20; exit 1; }
	grep -E '^(utilization|chain|scan_en|cells|floorplan check)' $(LPM_PORT_CHECKS)/floorplan.log
	touch $@

# the floorplan check must refuse each bad case
.PHONY: lpm_port-check-cases
lpm_port-check-cases: $(LPM_PORT_RESULTS)/3_place.def
	@mkdir -p $(LPM_PORT_CHECKS)
	@passed=0; failed=0; \
	for case in $(LPM_ROOT)/tests/cases/lpm_port_*; do \
	  settings="$(LPM_BUILD)/tech/settings.mk $(LPM_PORT_CONFIG)"; edit=/dev/null; \
	  case $$case in *.mk) settings="$$settings $$case";; *.tcl) edit=$$case;; esac; \
	  log=$(LPM_PORT_CHECKS)/case_$$(basename $$case).log; \
	  if LPM_SETTINGS="$$settings" LPM_EDIT=$$edit $(LPM_PORT_FLOORPLAN_CHECK) > $$log 2>&1; then \
	    echo "$$(basename $$case): passed the check, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q '^FAIL' $$log; then \
	    echo "$$(basename $$case): refused, $$(grep -m1 '^FAIL' $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$(basename $$case): the check did not run"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# synthesis to placement with every check, timed
.PHONY: lpm_port-ci
lpm_port-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lpm_port-synth $(LPM_PORT_CHECKS)/setup_func.passed $(LPM_PORT_CHECKS)/setup_shift.passed \
	  $(LPM_PORT_CHECKS)/floorplan.passed $(LPM_PORT_EQUIV)/synth/passed $(LPM_PORT_EQUIV)/placed/passed lpm_port-check-cases && \
	echo "lpm_port-ci: $$(( $$(date +%s) - start )) s"

# figures that sign-off does not measure, on each level's routed layout; another layout or output
# folder can be given on the command line, e.g. LPM_PORT_LAYOUT=.../3_place.def. The checks take
# the layouts, netlists and databases as they stand and never name them as prerequisites, so that
# a check cannot start the flow that makes them
LPM_FIGURES ?= $(LPM_BUILD)/figures
LPM_PORT_LAYOUT ?= $(LPM_BUILD)/lpm_port/final/lpm_port.def
TOP_LAYOUT ?= $(LPM_BUILD)/brezno_lpm/final/brezno_lpm.def
FIGURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LPM_FREE_VTS) $(LPM_LIMITED_VTS),$(LPM_LEF_$(vt))) $(LPM_SRAM_LEF)
FIGURE_LEFS_lpm_port = $(FIGURE_LEFS)
FIGURE_LEFS_brezno_lpm = $(FIGURE_LEFS) $(TOP_PARTITION_LEF)
FIGURE_LAYOUT_lpm_port = $(LPM_PORT_LAYOUT)
FIGURE_LAYOUT_brezno_lpm = $(TOP_LAYOUT)

# utilization of the partition, channels between partitions, SLVT share of each level
UTILIZATION_CHECK = LPM_UTILIZATION=56 LPM_CHANNEL_MAX_UM=12 LPM_SLVT_MAX_SHARE=$(LPM_SLVT_MAX_SHARE) \
  openroad -no_splash -exit -threads 2 $(LPM_ROOT)/checks/utilization.tcl
$(LPM_FIGURES)/%/utilization.passed: $(LPM_ROOT)/checks/utilization.tcl
	@mkdir -p $(@D)
	LPM_LEFS="$(FIGURE_LEFS_$*)" LPM_DEF=$(FIGURE_LAYOUT_$*) LPM_EDIT=/dev/null $(UTILIZATION_CHECK) > $(@D)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(utilization|channel|slvt_share|FAIL|Error)' $(@D)/utilization.log; test $$status -eq 0
	touch $@

# each level's routed netlist and parasitics by corner, from its sign-off output (where a whole run
# leaves it); the flow's final netlist and parasitics can stand in on the command line
LPM_PORT_SIGNOFF ?= $(LPM_BUILD)/signoff/lpm_port
TOP_SIGNOFF ?= $(LPM_BUILD)/signoff/brezno_lpm
LEVEL_NETLIST_lpm_port ?= $(LPM_PORT_SIGNOFF)/layout/final.v
LEVEL_NETLIST_brezno_lpm ?= $(TOP_SIGNOFF)/layout/final.v
LEVEL_PARASITICS_lpm_port ?= $(LPM_PORT_SIGNOFF)/parasitics
LEVEL_PARASITICS_brezno_lpm ?= $(TOP_SIGNOFF)/parasitics
CORNER_LIBS_SS = $(foreach vt,$(LPM_FREE_VTS) $(LPM_LIMITED_VTS),$(LPM_LIBS_$(vt)_SS)) $(LPM_SRAM_LIB)
CORNER_LIBS_FF = $(foreach vt,$(LPM_FREE_VTS) $(LPM_LIMITED_VTS),$(LPM_LIBS_$(vt)_FF)) $(LPM_SRAM_LIB)

# flat timing reads a copy of the kit's sequential Liberty in which each clock gate's arc to GCLK
# has no when condition. With the condition the timer passes no edge through a gate whose SE is held
# at 1, so in shift every gated register lost its clock and the port budgets counted from the mean
# of the ungated registers alone; sign-off's timer clocks them all
FLAT_LIBERTY := $(LPM_FIGURES)/flat/liberty
flat_liberty = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(FLAT_LIBERTY)/$(notdir $(lib)),$(lib)))
FLAT_LIBS_SS = $(call flat_liberty,$(CORNER_LIBS_SS))
FLAT_LIBS_FF = $(call flat_liberty,$(CORNER_LIBS_FF))
FLAT_LIBERTY_COPIES = $(filter $(FLAT_LIBERTY)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))
$(FLAT_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q '^ *when : "(ENA) + (!ENA \* SE)";$$' $< || { echo "$<: no clock gate condition to take out"; exit 1; }
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@

# flat timing of the top with the partitions' netlists linked under it and their parasitics read
# by instance
FLAT_SDC_func = $(LPM_ROOT)/constraints/brezno_lpm.func_flat.sdc
FLAT_SDC_shift = $(LPM_ROOT)/constraints/brezno_lpm.shift_flat.sdc
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
$(foreach session,$(FLAT_SESSIONS),$(eval FLAT_TIMING_$(session) = LPM_MODE=$(word 1,$(subst _, ,$(session))) \
  LPM_CORNER=$(word 2,$(subst _, ,$(session))) LPM_LIBS="$$(FLAT_LIBS_$(word 2,$(subst _, ,$(session))))" \
  LPM_SDC=$$(FLAT_SDC_$(word 1,$(subst _, ,$(session)))) LPM_TOP_NETLIST=$$(LEVEL_NETLIST_brezno_lpm) \
  LPM_PORT_NETLIST=$$(LEVEL_NETLIST_lpm_port) LPM_TOP_SPEF=$$(LEVEL_PARASITICS_brezno_lpm)/$(word 2,$(subst _, ,$(session))).spef \
  LPM_PORT_SPEF=$$(LEVEL_PARASITICS_lpm_port)/$(word 2,$(subst _, ,$(session))).spef))

$(foreach session,$(FLAT_SESSIONS),$(LPM_FIGURES)/flat/$(session).passed) figure-case-flat figure-case-flat_shift: $(FLAT_LIBERTY_COPIES)

# the flat sessions run one after another, each alone on the machine
.PHONY: flat-timing
flat-timing:
	@passed=0; failed=0; rm -f $(LPM_FIGURES)/flat/*.passed; \
	for session in $(FLAT_SESSIONS); do \
	  if $(MAKE) --no-print-directory $(LPM_FIGURES)/flat/$$session.passed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "flat timing: $$passed passed, $$failed failed"; test $$failed -eq 0

# clock skew and insertion delay of each level's own registers, in func at the slow corner; shift is
# left out, since the timer passes no edge through the clock gates that scan_en holds open. The
# insertion budget is the clock path on which the cycle budget's 40 ps of clock derate falls (5%
# early and 5% late of 400 ps), and skew may take 5% of the period, as sign-off allows the port
# registers around the mean arrival
CLOCK_BUDGETS = LPM_SKEW_PCT=5 LPM_INSERTION_MAX=400 LPM_BLOCKS=lpm_port
CLOCK_CHECK_lpm_port = $(CLOCK_BUDGETS) LPM_DESIGN=lpm_port LPM_LIBS="$(CORNER_LIBS_SS)" LPM_NETLIST=$(LEVEL_NETLIST_lpm_port) \
  LPM_SPEF=$(LEVEL_PARASITICS_lpm_port)/SS.spef LPM_SDC=$(LPM_ROOT)/constraints/lpm_port.func.sdc
CLOCK_CHECK_brezno_lpm = $(CLOCK_BUDGETS) LPM_DESIGN=brezno_lpm LPM_LIBS="$(CORNER_LIBS_SS) $(TOP_PARTITION_LIB)" \
  LPM_NETLIST=$(LEVEL_NETLIST_brezno_lpm) LPM_SPEF=$(LEVEL_PARASITICS_brezno_lpm)/SS.spef LPM_SDC=$(LPM_ROOT)/constraints/brezno_lpm.layout.sdc

# per-layer resistance and capacitance of the flow against a fit to the kit's extraction of each
# routed level; 5% as for the path delays that they feed, and a layer needs 100 um of signal wire
RC_LAYERS_lpm_port = M1 M2 M3 M4 M5 M6
RC_LAYERS_brezno_lpm = M1 M2 M3 M4 M5 M6 M7
FLOW_RC_lpm_port = $(FLOW_HOME)/platforms/asap7/setRC.tcl $(LPM_ROOT)/flow/lpm_port/layer_rc.tcl
FLOW_RC_brezno_lpm = $(FLOW_HOME)/platforms/asap7/setRC.tcl $(LPM_ROOT)/flow/brezno_lpm/layer_rc.tcl
# the top's flow estimates with the extraction rules from the tree on, and its stages are timed so
LATE_RC_lpm_port =
LATE_RC_brezno_lpm = $(LPM_ROOT)/tools/brezno_lpm_estimates.tcl
LAYER_RC_CHECK = python3 $(LPM_ROOT)/checks/layer_rc.py --tolerance 0.05 --least-length 100 \
  --liberty $(firstword $(LPM_LIBS_RVT_SS))
$(LPM_FIGURES)/%/rcx.spef: $(LPM_ROOT)/checks/extract_parasitics.tcl
	@mkdir -p $(@D)
	LPM_LEFS="$(FIGURE_LEFS_$*)" LPM_DEF=$(FIGURE_LAYOUT_$*) LPM_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules LPM_SPEF=$@ \
	  openroad -no_splash -exit -threads 2 $(LPM_ROOT)/checks/extract_parasitics.tcl > $(@D)/rcx.log 2>&1 || { tail -20 $(@D)/rcx.log; exit 1; }

$(LPM_FIGURES)/%/layer_rc.passed: $(LPM_FIGURES)/%/rcx.spef $(LPM_ROOT)/checks/layer_rc.py
	$(LAYER_RC_CHECK) --def $(FIGURE_LAYOUT_$*) --spef $< --flow-rc $(FLOW_RC_$*) --layers $(RC_LAYERS_$*) --design $* \
	  --write $(@D)/layer_rc.tcl > $(@D)/layer_rc.log; status=$$?; cat $(@D)/layer_rc.log; test $$status -eq 0
	touch $@

.PHONY: figure-case-layer_rc
figure-case-layer_rc: $(LPM_FIGURES)/$(CASE_LEVEL)/rcx.spef
	$(LAYER_RC_CHECK) --def $(FIGURE_LAYOUT_$(CASE_LEVEL)) --spef $< --flow-rc $(FLOW_RC_$(CASE_LEVEL)) $(CASE_EDIT) \
	  --layers $(RC_LAYERS_$(CASE_LEVEL)) --design $(CASE_LEVEL)

# the 200 worst setup paths of each routed level, in func at the slow corner, timed again on the
# flow's global-route estimate in its database after global route, within 5% of the extracted delay
LEVEL_TIMING_lpm_port = LPM_DESIGN=lpm_port LPM_LIBS="$(CORNER_LIBS_SS)" LPM_SDC=$(LPM_ROOT)/constraints/lpm_port.func.sdc
LEVEL_TIMING_brezno_lpm = LPM_DESIGN=brezno_lpm LPM_LIBS="$(CORNER_LIBS_SS) $(TOP_PARTITION_LIB)" \
  LPM_SDC=$(LPM_ROOT)/constraints/brezno_lpm.layout.sdc
GLOBAL_ROUTE_DATABASE_lpm_port ?= $(LPM_PORT_RESULTS)/5_1_grt.odb
GLOBAL_ROUTE_DATABASE_brezno_lpm ?= $(TOP_RESULTS)/5_1_grt.odb
CORRELATION_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LEVEL_TIMING_$(1)) LPM_NETLIST=$(LEVEL_NETLIST_$(1)) LPM_SPEF=$(LEVEL_PARASITICS_$(1))/SS.spef \
  LPM_ODB=$(GLOBAL_ROUTE_DATABASE_$(1)) LPM_FLOW_RC="$(FLOW_RC_$(1))" LPM_LATE_RC="$(LATE_RC_$(1))" LPM_PATH_COUNT=200 LPM_TOLERANCE=0.05 \
  LPM_PATHS=$(LPM_FIGURES)/$(1)/paths.tsv

# setup slack of each level after placement, the tree and global route, against what it loses by the
# routed design; each stage's margin is the one that the flow's repair aims at there, read from its
# settings (0 where a stage sets none)
flow_setting = $(firstword $(shell cat $(2) | sed -n 's/^export $(1) *= *//p') 0)
STAGE_MARGINS_lpm_port = place $(call flow_setting,LPM_EDGE_MARGIN,$(LPM_ROOT)/flow/lpm_port/*.mk) \
  cts $(call flow_setting,SETUP_SLACK_MARGIN,$(LPM_ROOT)/flow/lpm_port/*.mk) \
  global_route $(call flow_setting,SETUP_SLACK_MARGIN,$(LPM_ROOT)/flow/lpm_port/*.mk)
STAGE_MARGINS_brezno_lpm = place $(call flow_setting,TOP_PLACE_MARGIN,$(LPM_ROOT)/flow/brezno_lpm/*.mk) \
  cts $(call flow_setting,SETUP_SLACK_MARGIN,$(LPM_ROOT)/flow/brezno_lpm/*.mk) \
  global_route $(call flow_setting,SETUP_SLACK_MARGIN,$(LPM_ROOT)/flow/brezno_lpm/*.mk)
STAGE_RESULTS_lpm_port ?= $(LPM_PORT_RESULTS)
STAGE_RESULTS_brezno_lpm ?= $(TOP_RESULTS)
STAGE_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LEVEL_TIMING_$(1)) LPM_NETLIST=$(LEVEL_NETLIST_$(1)) LPM_SPEF=$(LEVEL_PARASITICS_$(1))/SS.spef \
  LPM_FLOW_RESULTS=$(STAGE_RESULTS_$(1)) LPM_FLOW_RC="$(FLOW_RC_$(1))" LPM_LATE_RC="$(LATE_RC_$(1))" LPM_MARGINS="$(STAGE_MARGINS_$(1))" \
  LPM_SIGNOFF_FACTS=$(LEVEL_PARASITICS_$(1))/../timing/func/SS/sta.tsv LPM_RESULTS=$(LPM_FIGURES)/$(1)

# rules that name the tools
CHECK_TOOL_RULES ?= $(LPM_ROOT)/tools/checks.mk
include $(CHECK_TOOL_RULES)

# every figure of a level, each check run even where an earlier one fails; the top's flat timing
# comes last, alone
LEVEL_FIGURES := utilization clock layer_rc correlation stages
.PHONY: lpm_port-figures brezno_lpm-figures
lpm_port-figures brezno_lpm-figures:
	@level=$(@:-figures=); passed=0; failed=0; \
	rm -f $(LPM_FIGURES)/$$level/*.passed $(LPM_FIGURES)/$$level/rcx.spef; \
	for figure in $(LEVEL_FIGURES); do \
	  if $(MAKE) --no-print-directory $(LPM_FIGURES)/$$level/$$figure.passed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if [ $$level = brezno_lpm ]; then \
	  if $(MAKE) --no-print-directory flat-timing; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	fi; \
	echo "$$level figures: $$passed passed, $$failed failed"; test $$failed -eq 0

# each figure's check must refuse its bad cases: check, level, case and the finding it must report
FIGURE_CASES := \
  utilization:lpm_port:slvt_swapped:SLVT.share \
  utilization:lpm_port:cells_removed:utilization.*below \
  utilization:brezno_lpm:slvt_swapped:SLVT.share \
  utilization:brezno_lpm:partition_moved_east:between.u_port4.and.u_port5 \
  flat:brezno_lpm:flat_partition_fast:hold.in.u_port2: \
  flat_shift:brezno_lpm:flat_scan_enable_free:shift.SS.hold.in.u_port5: \
  flat_shift:brezno_lpm:flat_gate_unclocked:registers.take.no.clock \
  clock:lpm_port:clock_leaf_slow:skew \
  layer_rc:lpm_port:layer_rc_m5_resistance:M5.resistance \
  correlation:lpm_port:correlation_heavy_wires:[1-9][0-9][0-9]*.of.200.paths.differ.by.more.than.5% \
  stages:lpm_port:stage_light_wires:global_route:.*lost
.PHONY: figure-cases
figure-cases:
	@mkdir -p $(LPM_FIGURES)/cases
	@set -f; passed=0; failed=0; \
	for entry in $(FIGURE_CASES); do \
	  check=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; rest=$${rest#*:}; case=$${rest%%:*}; finding=$${rest#*:}; \
	  log=$(LPM_FIGURES)/cases/$${check}_$${level}_$$case.log; \
	  if $(MAKE) --no-print-directory -s figure-case CASE_CHECK=$$check CASE_LEVEL=$$level CASE_EDIT=$(LPM_ROOT)/tests/cases/$$case.tcl > $$log 2>&1; then \
	    echo "$$check $$level $$case: passed the check, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL: .*$$finding" $$log; then \
	    echo "$$check $$level $$case: refused, $$(grep -m1 "^FAIL: .*$$finding" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$check $$level $$case: the check did not report the finding '$$finding'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: figure-case figure-case-utilization
figure-case: figure-case-$(CASE_CHECK)
figure-case-utilization:
	LPM_LEFS="$(FIGURE_LEFS_$(CASE_LEVEL))" LPM_DEF=$(FIGURE_LAYOUT_$(CASE_LEVEL)) LPM_EDIT=$(CASE_EDIT) $(UTILIZATION_CHECK)

# line and branch coverage of the RTL over the bench's runs, and its bad case
include $(LPM_ROOT)/tb/coverage.mk

.PHONY: ci-coverage
ci-coverage:
	$(MAKE) --no-print-directory coverage coverage-cases

# scan shift through every chain of the stitched and the routed partition and of the top, and its bad case
# each runs on the layout as it stands, which the flow's targets bring up to date
SCAN_SHIFT := $(LPM_ROOT)/tools/scan_shift.sh
SCAN_DIR := $(LPM_BUILD)/verify/scan
SCAN_STITCHED_STAGES := 3_2_place_iop 3_3_place_gp 3_place 4_cts 5_route 6_final
newest_layout = $(shell ls -t $(foreach stage,$(SCAN_STITCHED_STAGES),$(wildcard $(1)/$(stage).odb)) 2>/dev/null | head -1)

.PHONY: scan-shift scan-shift-lpm_port scan-shift-brezno_lpm scan-shift-cases
scan-shift: scan-shift-lpm_port scan-shift-brezno_lpm

scan-shift-lpm_port:
	@test -f $(LPM_PORT_RESULTS)/3_3_place_gp.odb || { echo "no stitched partition: make lpm_port-global-place first"; exit 1; }
	@for stage in 3_3_place_gp 6_final; do \
	  layout=$(LPM_PORT_RESULTS)/$$stage.odb; \
	  if [ ! -f $$layout ]; then echo "lpm_port $$stage: not run, no layout yet"; continue; fi; \
	  echo "lpm_port $$stage, written $$(date -r $$layout '+%F %T')"; \
	  $(SCAN_SHIFT) $(SCAN_DIR)/lpm_port_$$stage $$layout || exit 1; \
	done

scan-shift-brezno_lpm:
	@top=$(call newest_layout,$(TOP_RESULTS)); partition=$(call newest_layout,$(LPM_PORT_RESULTS)); \
	test -n "$$top" -a -n "$$partition" || { echo "no stitched top or partition layout"; exit 1; }; \
	echo "brezno_lpm $$(basename $$top .odb), written $$(date -r $$top '+%F %T'), with lpm_port $$(basename $$partition .odb)"; \
	$(SCAN_SHIFT) $(SCAN_DIR)/brezno_lpm $$partition $$top

# each case edits the stitched partition, and the shift must then fail on a chain
scan-shift-cases:
	@passed=0; failed=0; \
	for case in $(LPM_ROOT)/tests/cases/scan_shift_*.tcl; do \
	  name=$$(basename $$case .tcl); out=$(SCAN_DIR)/case_$$name; rm -rf $$out; mkdir -p $$out; \
	  if LPM_EDIT=$$case $(SCAN_SHIFT) $$out $(LPM_PORT_RESULTS)/3_3_place_gp.odb > $$out/case.log 2>&1; then \
	    echo "$$name: passed, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q 'SCAN FAIL' $$out/sim.log 2>/dev/null; then \
	    echo "$$name: refused, $$(grep -m1 'FAIL:' $$out/sim.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: the check did not run"; tail -5 $$out/case.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0

# four-state run of each level's RTL from reset with idle inputs: control outputs must be known, and the
# registers still unknown afterwards are listed
include $(LPM_ROOT)/tools/verify.mk
RESET_DIR := $(LPM_BUILD)/verify/reset
RESET_RTL_lpm_port = $(LPM_PORT_RTL)
RESET_RTL_brezno_lpm = $(TOP_RTL)
RESET_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_BENCH := $(LPM_ROOT)/checks/reset_x_tb.sv $(LPM_ROOT)/tb/fakeram_256x128.sv

# run LEVEL OUT SOURCES: the simulation, then the registers from the RTL and their values at the end
define reset_run
mkdir -p $(2); \
$(SIM_FOUR_STATE) $(RESET_CELLS) $(RESET_BENCH) $(3) --top reset_x_tb $(if $(filter brezno_lpm,$(1)),+define+RESET_TOP) \
  +snapshot=$(2)/snapshot.vcd > $(2)/sim.log 2>&1; status=$$?; \
grep -E '^(unknown|RESET)' $(2)/sim.log; \
grep -q '^RESET PASS' $(2)/sim.log && test $$status -eq 0 || { grep -iE 'error' $(2)/sim.log | head -5; exit 1; }; \
yosys -q -p "read_verilog -lib $(LPM_ROOT)/checks/reset_stubs.v; read_slang --top $(1) $(3); proc; flatten; \
  select -set registers t:\$$*dff* t:\$$*dlatch*; delete t:* @registers %d; write_json $(2)/registers.json" \
  > $(2)/registers.log 2>&1 || { tail $(2)/registers.log; exit 1; }; \
python3 $(LPM_ROOT)/checks/reset_registers.py --registers $(2)/registers.json --top $(1) --dump $(2)/snapshot.vcd \
  --scope reset_x_tb.dut --list $(2)/unknown_registers.txt > $(2)/registers.txt || { cat $(2)/registers.txt; exit 1; }; \
head -1 $(2)/registers.txt; grep -E '^(unknown|not in)' $(2)/registers.txt | sed 's/^/  /'; tail -1 $(2)/registers.txt
endef

.PHONY: reset-x reset-x-lpm_port reset-x-brezno_lpm reset-x-cases
reset-x: reset-x-lpm_port reset-x-brezno_lpm
reset-x-lpm_port reset-x-brezno_lpm: reset-x-%:
	@echo "$*:"; $(call reset_run,$*,$(RESET_DIR)/$*,$(RESET_RTL_$*))

# each case edits one RTL file of the partition, and its outputs must then be unknown after reset
reset-x-cases:
	@passed=0; failed=0; \
	for case in $(LPM_ROOT)/tests/cases/reset_x_*.sed; do \
	  name=$$(basename $$case .sed); out=$(RESET_DIR)/case_$$name; rm -rf $$out; mkdir -p $$out; \
	  file=$(LPM_ROOT)/$$(sed -n '1s/^# //p' $$case); \
	  sed -f $$case $$file > $$out/$$(basename $$file); \
	  if cmp -s $$file $$out/$$(basename $$file); then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; \
	  fi; \
	  sources=$$(echo $(RESET_RTL_lpm_port) | sed "s|[^ ]*/$$(basename $$file)|$$out/$$(basename $$file)|"); \
	  if [ "$$sources" = "$$(echo $(RESET_RTL_lpm_port))" ]; then \
	    echo "$$name: $$(basename $$file) is not among the sources"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ( $(call reset_run,lpm_port,$$out,$$sources) ) > $$out/case.log 2>&1; then \
	    echo "$$name: passed, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q 'RESET FAIL' $$out/sim.log 2>/dev/null; then \
	    echo "$$name: refused, $$(grep -m1 '^unknown' $$out/sim.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: the check did not run"; tail -5 $$out/case.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0

# no register, memory or partition input outside the reset synchronizers may take logic from an
# asynchronously asserted reset, unless asserting that reset alone holds the register at a constant.
# Each level is read into generic gates with scan_mode tied low, and the partition stands as a black
# box at the top
RESET_LOGIC_DIR := $(LPM_BUILD)/verify/reset_logic
RESET_LOGIC_RTL_lpm_port = $(LPM_PORT_RTL)
RESET_LOGIC_RTL_brezno_lpm = $(filter-out %/lpm_port.sv,$(TOP_RTL))

# run LEVEL OUT SOURCES: the netlist, then the check on it
define reset_logic_run
mkdir -p $(2); rm -f $(2)/netlist.json; \
yosys -q -e '.' -l $(2)/netlist.log -p "read_verilog -lib $(LPM_ROOT)/checks/reset_stubs.v; \
  $$(test $(1) = brezno_lpm && echo "read_slang --ignore-assertions --top lpm_port $(LPM_PORT_RTL); blackbox lpm_port;") \
  read_slang --ignore-assertions --keep-hierarchy --top $(1) $(3); hierarchy -top $(1); \
  setattr -unset keep_hierarchy; setattr -mod -unset keep_hierarchy; proc; flatten; memory; techmap; opt_clean; \
  write_json $(2)/netlist.json" > $(2)/netlist.out 2>&1 \
  || { echo "RESET LOGIC FAIL: no netlist"; tail -3 $(2)/netlist.out; grep -m3 ": error:" $(2)/netlist.log; exit 1; }; \
python3 $(LPM_ROOT)/checks/reset_logic.py --netlist $(2)/netlist.json --top $(1) --memory fakeram_256x128 \
  --clock-gate ICGx1_ASAP7_75t_R --tie scan_mode=0 --held $(2)/held.txt > $(2)/report.txt; status=$$?; \
cat $(2)/report.txt; test $$status -eq 0 && grep -q '^RESET LOGIC PASS' $(2)/report.txt
endef

.PHONY: reset-logic reset-logic-lpm_port reset-logic-brezno_lpm reset-logic-cases
reset-logic: reset-logic-lpm_port reset-logic-brezno_lpm
reset-logic-lpm_port reset-logic-brezno_lpm: reset-logic-%:
	@echo "$*:"; $(call reset_logic_run,$*,$(RESET_LOGIC_DIR)/$*,$(RESET_LOGIC_RTL_$*))

# each case edits one RTL file, and the level whose sources hold it must then be refused with a finding
reset-logic-cases:
	@passed=0; failed=0; \
	port="$$(echo $(RESET_LOGIC_RTL_lpm_port))"; top="$$(echo $(RESET_LOGIC_RTL_brezno_lpm))"; \
	for case in $(LPM_ROOT)/tests/cases/reset_logic_*.sed; do \
	  name=$$(basename $$case .sed); out=$(RESET_LOGIC_DIR)/case_$$name; rm -rf $$out; mkdir -p $$out; \
	  file=$(LPM_ROOT)/$$(sed -n '1s/^# //p' $$case); \
	  sed -f $$case $$file > $$out/$$(basename $$file); \
	  if cmp -s $$file $$out/$$(basename $$file); then \
	    echo "$$name: the edit changed nothing"; failed=$$((failed + 1)); continue; \
	  fi; \
	  swap="s|[^ ]*/$$(basename $$file)|$$out/$$(basename $$file)|"; \
	  if [ "$$(echo $$port | sed "$$swap")" != "$$port" ]; then level=lpm_port; sources=$$(echo $$port | sed "$$swap"); \
	  elif [ "$$(echo $$top | sed "$$swap")" != "$$top" ]; then level=brezno_lpm; sources=$$(echo $$top | sed "$$swap"); \
	  else echo "$$name: $$(basename $$file) is not among the sources"; failed=$$((failed + 1)); continue; fi; \
	  if ( $(call reset_logic_run,$$level,$$out,$$sources) ) > $$out/case.log 2>&1; then \
	    echo "$$name: passed, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q '^RESET LOGIC FAIL: [0-9]' $$out/case.log && grep -q '^FAIL: ' $$out/case.log; then \
	    echo "$$name: refused on $$level, $$(grep -m1 '^FAIL: ' $$out/case.log | cut -c7-)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: the check did not run"; tail -5 $$out/case.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$passed -gt 0 -a $$failed -eq 0

# the checks that CI can run after the partition's placement
.PHONY: ci-reset-x ci-reset-logic ci-scan-shift-lpm_port
ci-reset-x:
	$(MAKE) --no-print-directory reset-x reset-x-cases

ci-reset-logic:
	$(MAKE) --no-print-directory reset-logic reset-logic-cases

ci-scan-shift-lpm_port:
	$(MAKE) --no-print-directory scan-shift-lpm_port scan-shift-cases
