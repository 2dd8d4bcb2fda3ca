# the top's abstract and its timing view at each corner, written by laypnr from the routed database,
# each corner in a session of its own with the partition's view of that corner
$(HANDOFF)/brezno_lpm/brezno_lpm.lef: $(HANDOFF)/brezno_lpm/sources.txt $(LPM_ROOT)/flow/handoff/abstract.tcl
	LPM_ODB=$(HANDOFF_ODB_brezno_lpm) LPM_LEF=$@ $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/flow/handoff/abstract.tcl \
	  > $@.log 2>&1 || { tail $@.log; exit 1; }

$(HANDOFF)/brezno_lpm/brezno_lpm_%.lib: $(HANDOFF)/brezno_lpm/sources.txt $(HANDOFF)/lpm_port/lpm_port_%.lib \
  $(LPM_ROOT)/flow/handoff/timing_view.tcl $(HANDOFF_VIEW_SDC) $(LPM_ROOT)/constraints/brezno_lpm.func.sdc
	LPM_ODB=$(HANDOFF_ODB_brezno_lpm) LPM_SPEF=$(LEVEL_PARASITICS_brezno_lpm)/$(SPEF_CORNER_$*).spef \
	  LPM_SDC=$(HANDOFF_VIEW_SDC) LPM_TIMING_VIEW=1 LPM_DESIGN=brezno_lpm \
	  LPM_VIEW_LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF)/lpm_port/lpm_port_$*.lib" LPM_VIEW_NAME=brezno_lpm_$* LPM_VIEW=$@ \
	  $(PNR_EXE) -no_splash -exit -threads $(THREADS) $(LPM_ROOT)/flow/handoff/timing_view.tcl \
	  > $@.log 2>&1 || { tail $@.log; exit 1; }

# each level's abstract read back into laypnr, one instance placed on a die of its own
LEF_READBACK = LPM_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef LPM_DESIGN=$(1) LPM_DEF=$(HANDOFF_DEF_$(1)) \
  LPM_PIN_LAYERS="$(HANDOFF_PIN_LAYERS_$(1))" LPM_BLOCKED_LAYERS="$(HANDOFF_BLOCKED_LAYERS_$(1))" LPM_EDIT=/dev/null LPM_LEF=$(2) \
  $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/lef_readback.tcl
define lef_readback
$(HANDOFF_CHECKS)/lef_$(1).passed: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/sources.txt $(LPM_ROOT)/checks/lef_readback.tcl
	@mkdir -p $$(@D)
	$(call LEF_READBACK,$(1),$$<) > $$(@D)/lef_$(1).log 2>&1; \
	  status=$$$$?; grep -E '^(abstract|FAIL|Error)' $$(@D)/lef_$(1).log; test $$$$status -eq 0
	touch $$@
endef
$(foreach level,lpm_port brezno_lpm,$(eval $(call lef_readback,$(level))))

# each case edits a copy of the level's abstract
.PHONY: handoff-case-lef
handoff-case-lef: $(HANDOFF)/$(CASE_WHERE)/$(CASE_WHERE).lef
	sed -f $(LPM_ROOT)/tests/cases/$(CASE_NAME).sed $< > $(HANDOFF_CHECKS)/cases/$(CASE_NAME).lef
	! cmp -s $< $(HANDOFF_CHECKS)/cases/$(CASE_NAME).lef
	$(call LEF_READBACK,$(CASE_WHERE),$(HANDOFF_CHECKS)/cases/$(CASE_NAME).lef)

# the top's view at each corner timed in laypnr against the port budgets of the specification
PORT_BUDGET_CHECK = LPM_DESIGN=brezno_lpm LPM_LIBERTY=$(HANDOFF)/brezno_lpm/brezno_lpm_$(1).lib \
  LPM_CLOCKS=$(HANDOFF)/brezno_lpm/brezno_lpm_$(1)_clocks.txt LPM_LIMITS=$(or $(3),$(LPM_ROOT)/signoff/brezno_lpm.limits.toml) \
  LPM_CELL_LIBS="$(filter %INVBUF_RVT_$(SPEF_CORNER_$(1))_nldm_220122.lib.gz,$(LPM_LIBS_RVT_$(SPEF_CORNER_$(1))))" \
  LPM_WRAPPER=$(HANDOFF_CHECKS)/budget_wrapper_$(1).v LPM_EDIT=$(2) $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/port_budgets.tcl
$(HANDOFF_CHECKS)/budgets_%.passed: $(HANDOFF)/brezno_lpm/brezno_lpm_%.lib $(HANDOFF)/brezno_lpm/brezno_lpm_%_clocks.txt \
  $(LPM_ROOT)/checks/port_budgets.tcl $(LPM_ROOT)/signoff/brezno_lpm.limits.toml
	@mkdir -p $(@D)
	$(call PORT_BUDGET_CHECK,$*,/dev/null) > $(@D)/budgets_$*.log 2>&1; \
	  status=$$?; grep -E '^(budget|port budgets|FAIL|Error)' $(@D)/budgets_$*.log; test $$status -eq 0
	touch $@

# a case edits a copy of the limits (.sed) or the check's session (.tcl)
.PHONY: handoff-case-budgets
handoff-case-budgets: $(HANDOFF)/brezno_lpm/brezno_lpm_$(CASE_WHERE).lib $(HANDOFF)/brezno_lpm/brezno_lpm_$(CASE_WHERE)_clocks.txt
	if [ -f $(LPM_ROOT)/tests/cases/$(CASE_NAME).sed ]; then \
	  sed -f $(LPM_ROOT)/tests/cases/$(CASE_NAME).sed $(LPM_ROOT)/signoff/brezno_lpm.limits.toml > $(HANDOFF_CHECKS)/cases/$(CASE_NAME).toml; \
	  ! cmp -s $(LPM_ROOT)/signoff/brezno_lpm.limits.toml $(HANDOFF_CHECKS)/cases/$(CASE_NAME).toml || exit 2; \
	  $(call PORT_BUDGET_CHECK,$(CASE_WHERE),/dev/null,$(HANDOFF_CHECKS)/cases/$(CASE_NAME).toml); \
	else \
	  $(call PORT_BUDGET_CHECK,$(CASE_WHERE),$(LPM_ROOT)/tests/cases/$(CASE_NAME).tcl); \
	fi
