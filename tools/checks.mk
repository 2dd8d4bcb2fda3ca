# flat timing of the top with the partitions' netlists and parasitics, a session for each mode and
# corner, since with several corners loaded a fast corner takes slow delays; in OpenSTA, as sign-off
# times (README.rst, "Flat timing"), about 12 minutes a session
$(LPM_FIGURES)/flat/%.passed: $(LPM_ROOT)/checks/flat_timing.tcl
	@mkdir -p $(@D)
	$(FLAT_TIMING_$*) LPM_EDIT=/dev/null $(STA_EXE) -no_splash -exit $(LPM_ROOT)/checks/flat_timing.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; grep -E '^(flat |FAIL|Error)' $(@D)/$*.log; test $$status -eq 0
	touch $@

# clock skew and insertion delay of each level
$(LPM_FIGURES)/%/clock.passed: $(LPM_ROOT)/checks/clock_skew.tcl
	@mkdir -p $(@D)
	$(CLOCK_CHECK_$*) LPM_EDIT=/dev/null $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/clock_skew.tcl > $(@D)/clock.log 2>&1; \
	  status=$$?; grep -E '^(insertion|skew|FAIL|Error)' $(@D)/clock.log; test $$status -eq 0
	touch $@

# the worst routed setup paths of each level, timed again on the global-route estimate
CORRELATION_RUN = $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/route_correlation.tcl
$(LPM_FIGURES)/%/correlation.passed: $(LPM_ROOT)/checks/route_correlation.tcl
	@mkdir -p $(@D)
	$(call CORRELATION_CHECK,$*) LPM_PHASE=routed $(CORRELATION_RUN) > $(@D)/correlation.log 2>&1; \
	  status=$$?; $(call CORRELATION_CHECK,$*) LPM_PHASE=global_route LPM_EDIT=/dev/null $(CORRELATION_RUN) >> $(@D)/correlation.log 2>&1; \
	  status=$$((status + $$?)); grep -E '^(routed|correlation|FAIL|Error)' $(@D)/correlation.log; test $$status -eq 0
	touch $@

# setup slack of each level's saved stages, and what each loses by the routed design
STAGE_RUN = $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/stage_slack.tcl
STAGE_SEQUENCE = mkdir -p $(LPM_FIGURES)/$(1); status=0; for stage in routed place cts global_route; do \
  $(call STAGE_CHECK,$(1)) LPM_STAGE=$$stage LPM_EDIT=$(2) $(STAGE_RUN) || status=1; done; \
  $(call STAGE_CHECK,$(1)) LPM_STAGE=summary tclsh $(LPM_ROOT)/checks/stage_slack.tcl || status=1; test $$status -eq 0

$(LPM_FIGURES)/%/stages.passed: $(LPM_ROOT)/checks/stage_slack.tcl
	@mkdir -p $(@D)
	{ $(call STAGE_SEQUENCE,$*,/dev/null); } > $(@D)/stages.log 2>&1; status=$$?; grep -E '^(stage |FAIL|Error)' $(@D)/stages.log; test $$status -eq 0
	touch $@

.PHONY: figure-case-flat figure-case-flat_shift figure-case-clock figure-case-correlation figure-case-stages
figure-case-flat:
	$(FLAT_TIMING_func_SS) LPM_EDIT=$(CASE_EDIT) $(STA_EXE) -no_splash -exit $(LPM_ROOT)/checks/flat_timing.tcl

figure-case-flat_shift:
	$(FLAT_TIMING_shift_SS) LPM_EDIT=$(CASE_EDIT) $(STA_EXE) -no_splash -exit $(LPM_ROOT)/checks/flat_timing.tcl

figure-case-clock:
	$(CLOCK_CHECK_$(CASE_LEVEL)) LPM_EDIT=$(CASE_EDIT) $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/clock_skew.tcl

figure-case-correlation:
	$(call CORRELATION_CHECK,$(CASE_LEVEL)) LPM_PHASE=routed $(CORRELATION_RUN)
	$(call CORRELATION_CHECK,$(CASE_LEVEL)) LPM_PHASE=global_route LPM_EDIT=$(CASE_EDIT) $(CORRELATION_RUN)

figure-case-stages:
	$(call STAGE_SEQUENCE,$(CASE_LEVEL),$(CASE_EDIT))
