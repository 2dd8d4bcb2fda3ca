# the rules never name a layout, netlist or parasitics file as a prerequisite, so that the hand-off
# cannot start a layout stage; a list of the sources with their sizes and dates stands in for them,
# rewritten only when one of them changes. Other sources can be named on the command line, e.g.
# TOP_SIGNOFF=build/so_top_t3
HANDOFF ?= $(LPM_BUILD)/handoff
HANDOFF_CHECKS ?= $(HANDOFF)/checks
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
SPEF_CORNER_slow := SS
SPEF_CORNER_fast := FF
SPEF_CORNER_typical := TT

HANDOFF_GDS_lpm_port ?= $(LPM_PORT_FINAL)/lpm_port.gds
HANDOFF_GDS_brezno_lpm ?= $(TOP_FINAL)/brezno_lpm.gds
HANDOFF_ODB_brezno_lpm ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_DEF_lpm_port ?= $(LPM_PORT_FINAL)/lpm_port.def
HANDOFF_DEF_brezno_lpm ?= $(TOP_FINAL)/brezno_lpm.def
HANDOFF_PARTITION_VIEWS ?= $(LPM_PORT_FINAL)

# the top's views and clock arrivals take the layout's constraints, which add a false path from scan_clk
# for the router's timer: it infers a gating check at each clock mux, and every view would otherwise
# carry scan_clk arcs
HANDOFF_VIEW_SDC ?= $(firstword $(wildcard $(LPM_ROOT)/constraints/brezno_lpm.layout.sdc) $(LPM_ROOT)/constraints/brezno_lpm.func.sdc)
HANDOFF_SIGNOFF_lpm_port = $(LPM_PORT_SIGNOFF)
HANDOFF_SIGNOFF_brezno_lpm = $(TOP_SIGNOFF)

# the run that each level's layout is recorded under, named on the command line
HANDOFF_RUN_lpm_port ?=
HANDOFF_RUN_brezno_lpm ?=

HANDOFF_SOURCES_lpm_port = $(HANDOFF_GDS_lpm_port) $(HANDOFF_DEF_lpm_port) $(addprefix $(HANDOFF_PARTITION_VIEWS)/,lpm_port.lef $(foreach corner,$(HANDOFF_CORNERS),lpm_port_$(corner).lib)) \
  $(LEVEL_NETLIST_lpm_port) $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_PARASITICS_lpm_port)/$(SPEF_CORNER_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(LPM_ROOT)/constraints/lpm_port.$(mode).sdc)
HANDOFF_SOURCES_brezno_lpm = $(HANDOFF_GDS_brezno_lpm) $(HANDOFF_DEF_brezno_lpm) $(HANDOFF_ODB_brezno_lpm) \
  $(LEVEL_NETLIST_brezno_lpm) $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL_PARASITICS_brezno_lpm)/$(SPEF_CORNER_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(LPM_ROOT)/constraints/brezno_lpm.$(mode).sdc)

.PHONY: handoff-sources-changed
$(HANDOFF)/%/sources.txt: handoff-sources-changed
	@mkdir -p $(@D)
	@missing=0; for file in $(HANDOFF_SOURCES_$*); do \
	  test -s $$file || { echo "$*: no source $$file"; missing=1; }; \
	done; test $$missing -eq 0
	@ls -lL --time-style=+%Y-%m-%dT%H:%M:%S $(HANDOFF_SOURCES_$*) | awk '{print $$5, $$6, $$7}' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# copies: layout, the partition's own views, routed netlist, parasitics by corner, constraints by mode
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/sources.txt
	cp $$(HANDOFF_GDS_$(1)) $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/sources.txt
	cp $$(LEVEL_NETLIST_$(1)) $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/sources.txt
	cp $$(LEVEL_PARASITICS_$(1))/$$(SPEF_CORNER_$$*).spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF)/$(1)/sources.txt $(LPM_ROOT)/constraints/$(1).%.sdc
	cp $(LPM_ROOT)/constraints/$(1).$$*.sdc $$@
endef
$(foreach level,lpm_port brezno_lpm,$(eval $(call handoff_copies,$(level))))

$(HANDOFF)/lpm_port/lpm_port.lef: $(HANDOFF)/lpm_port/sources.txt
	cp $(HANDOFF_PARTITION_VIEWS)/$(@F) $@

$(HANDOFF)/lpm_port/lpm_port_%.lib: $(HANDOFF)/lpm_port/sources.txt
	cp $(HANDOFF_PARTITION_VIEWS)/$(@F) $@

# the top's clock arrivals by corner, in sign-off's timer, with the partition's view of that corner
HANDOFF_LIBS_slow = $(foreach vt,$(TOP_VTS),$(LPM_LIBS_$(vt)_SS))
HANDOFF_LIBS_fast = $(foreach vt,$(TOP_VTS),$(LPM_LIBS_$(vt)_FF))
HANDOFF_LIBS_typical = $(foreach vt,$(TOP_VTS),$(LPM_LIBS_$(vt)_TT))
$(HANDOFF)/brezno_lpm/brezno_lpm_%_clocks.txt: $(HANDOFF)/brezno_lpm/sources.txt $(HANDOFF)/lpm_port/lpm_port_%.lib \
  $(LPM_ROOT)/flow/handoff/clock_arrivals.tcl $(HANDOFF_VIEW_SDC) $(LPM_ROOT)/constraints/brezno_lpm.func.sdc
	LPM_LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF)/lpm_port/lpm_port_$*.lib" LPM_NETLIST=$(LEVEL_NETLIST_brezno_lpm) LPM_DESIGN=brezno_lpm \
	  LPM_SPEF=$(LEVEL_PARASITICS_brezno_lpm)/$(SPEF_CORNER_$*).spef LPM_SDC=$(HANDOFF_VIEW_SDC) LPM_TIMING_VIEW=1 \
	  LPM_CORNER=$* LPM_BLOCK=lpm_port LPM_CLOCKS=$@ $(STA_EXE) -no_splash -exit $(LPM_ROOT)/flow/handoff/clock_arrivals.tcl \
	  > $(basename $@).log 2>&1 || { tail $(basename $@).log; exit 1; }

HANDOFF_FILES_lpm_port = lpm_port.gds lpm_port.lef lpm_port.v $(foreach corner,$(HANDOFF_CORNERS),lpm_port_$(corner).lib lpm_port_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lpm_port.$(mode).sdc)
HANDOFF_FILES_brezno_lpm = brezno_lpm.gds brezno_lpm.lef brezno_lpm.v \
  $(foreach corner,$(HANDOFF_CORNERS),brezno_lpm_$(corner).lib brezno_lpm_$(corner)_clocks.txt brezno_lpm_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),brezno_lpm.$(mode).sdc)

# the manifest: each file with its size, checksum and source, and the level's sign-off verdict
define handoff_manifest
$(HANDOFF)/$(1)/MANIFEST.txt: $(LPM_ROOT)/flow/handoff/manifest.py $(HANDOFF)/$(1)/sources.txt $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES_$(1)))
	python3 $$< --level $(1) --root $(LPM_ROOT) --folder $$(@D) --signoff $$(HANDOFF_SIGNOFF_$(1)) --run "$$(HANDOFF_RUN_$(1))" --view-sdc $$(HANDOFF_VIEW_SDC) \
	  --sources $$(@D)/sources.txt --files $(HANDOFF_FILES_$(1)) > $$@.new && mv $$@.new $$@
	cat $$@
endef
$(foreach level,lpm_port brezno_lpm,$(eval $(call handoff_manifest,$(level))))

.PHONY: handoff
handoff: $(HANDOFF)/lpm_port/MANIFEST.txt $(HANDOFF)/brezno_lpm/MANIFEST.txt

# the signal layers that each level's pins may take, and the layers that its abstract must block
HANDOFF_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9
# empty until the technology set-up is written in build/, which a fresh checkout has not yet done
layer_range = $(if $(1),$(if $(2),$(wordlist $(patsubst M%,%,$(1)),$(patsubst M%,%,$(2)),$(HANDOFF_LAYERS))))
HANDOFF_PIN_LAYERS_lpm_port = $(call layer_range,$(LPM_PORT_MIN_LAYER),$(LPM_PORT_MAX_LAYER))
HANDOFF_PIN_LAYERS_brezno_lpm = $(call layer_range,$(BREZNO_LPM_MIN_LAYER),$(BREZNO_LPM_MAX_LAYER))
HANDOFF_BLOCKED_LAYERS_lpm_port = $(call layer_range,M1,$(LPM_PORT_SUPPLY_LAYER))
HANDOFF_BLOCKED_LAYERS_brezno_lpm = $(call layer_range,M1,$(BREZNO_LPM_SUPPLY_LAYER))

# bad cases: check, corner or level, case and the finding that the check must report
HANDOFF_CASES := budgets:slow:budget_switch_tight:sw_..inputs.miss.setup budgets:slow:budget_lane_arc_slow:lane_..outputs.miss.setup \
  lef:brezno_lpm:lef_size_short:size lef:brezno_lpm:lef_m7_open:M7.is.not.blocked
.PHONY: handoff-checks handoff-cases
handoff-checks:
	@passed=0; failed=0; \
	for check in $(foreach corner,$(HANDOFF_CORNERS),budgets_$(corner)) lef_lpm_port lef_brezno_lpm; do \
	  if $(MAKE) --no-print-directory $(HANDOFF_CHECKS)/$$check.passed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "hand-off checks: $$passed passed, $$failed failed"; test $$failed -eq 0

handoff-cases:
	@mkdir -p $(HANDOFF_CHECKS)/cases
	@passed=0; failed=0; \
	for entry in $(HANDOFF_CASES); do \
	  check=$${entry%%:*}; rest=$${entry#*:}; where=$${rest%%:*}; rest=$${rest#*:}; case=$${rest%%:*}; finding=$${rest#*:}; \
	  log=$(HANDOFF_CHECKS)/cases/$$case.log; \
	  if $(MAKE) --no-print-directory -s handoff-case-$$check CASE_WHERE=$$where CASE_NAME=$$case > $$log 2>&1; then \
	    echo "$$case: passed the check, but should fail"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL: .*$$finding" $$log; then \
	    echo "$$case: refused, $$(grep -m1 "^FAIL: .*$$finding" $$log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$case: the check did not report the finding '$$finding'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

include $(LPM_ROOT)/tools/handoff.mk
