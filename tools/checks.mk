# flat timing of the top with the partitions' netlists and parasitics, a session for each mode and
# corner, since with several corners loaded a fast corner takes slow delays
$(LPM_FIGURES)/flat/%.passed: $(LPM_ROOT)/checks/flat_timing.tcl $(FLAT_INPUTS)
	@mkdir -p $(@D)
	$(FLAT_TIMING_$*) LPM_EDIT=/dev/null $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/flat_timing.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; grep -E '^(flat |FAIL|Error)' $(@D)/$*.log; test $$status -eq 0
	touch $@

# clock skew and insertion delay of each level
$(LPM_FIGURES)/%/clock.passed: $(LPM_ROOT)/checks/clock_skew.tcl
	@mkdir -p $(@D)
	$(CLOCK_CHECK_$*) LPM_EDIT=/dev/null $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/clock_skew.tcl > $(@D)/clock.log 2>&1; \
	  status=$$?; grep -E '^(insertion|skew|FAIL|Error)' $(@D)/clock.log; test $$status -eq 0
	touch $@

.PHONY: figure-case-flat figure-case-clock
figure-case-flat:
	$(FLAT_TIMING_func_SS) LPM_EDIT=$(CASE_EDIT) $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/flat_timing.tcl

figure-case-clock:
	$(CLOCK_CHECK_$(CASE_LEVEL)) LPM_EDIT=$(CASE_EDIT) $(PNR_EXE) -no_splash -exit -threads 2 $(LPM_ROOT)/checks/clock_skew.tcl
