# the continuous-integration set, in five lanes side by side, each lane one step at a time with the
# threads given to it, 14 in all; a step runs even after an earlier one failed, and one that runs
# nothing fails. The lanes are balanced by each step's time on four threads from a fresh clone: the
# top's mutant run alone takes 1,000 s and two fifths of the processor time, and the top's early run,
# the partition's layout chain and coverage each about 700 s, with little to gain from more threads
CI_OUT := build/ci
CI_LANES := function_top function_port layout top coverage
CI_LANE_function_top := function-brezno_lpm
CI_LANE_function_port := function-lpm_port reset-x reset-logic kit-copies
CI_LANE_layout := lpm_port-ci early-lpm_port scan-shift-lpm_port
CI_LANE_top := brezno_lpm-synth early-brezno_lpm bench-order
CI_LANE_coverage := coverage
CI_THREADS_function_top := 5
CI_THREADS_function_port := 3
CI_THREADS_layout := 2
CI_THREADS_top := 2
CI_THREADS_coverage := 2
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
ci_threads = $(strip $(foreach lane,$(CI_LANES),$(if $(filter $(1),$(CI_LANE_$(lane))),$(CI_THREADS_$(lane)))))

# threads of a step run on its own
CI_STEP_JOBS ?= 4

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_OUT)/verdicts; mkdir -p $(CI_OUT)/verdicts; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix $(CI_OUT)/verdicts/,$(CI_STEPS)); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q ' passed ' $(CI_OUT)/verdicts/$$step 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "--- $$step"; tail -25 $(CI_OUT)/$$step.log; fi; \
	done; \
	cat $(addprefix $(CI_OUT)/verdicts/,$(CI_STEPS)) 2>/dev/null; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each step after the one before it in its lane, with its log, time and start
$(CI_OUT)/verdicts/%:
	@step_start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 ci-$* CI_STEP_JOBS=$(call ci_threads,$*) COVERAGE_JOBS=$(call ci_threads,$*) \
	  > $(CI_OUT)/$*.log 2>&1 && ! grep -q 'Nothing to be done' $(CI_OUT)/$*.log; then \
	  verdict=passed; else verdict=FAILED; fi; \
	printf '%-22s %-7s %5d s  from %s, %s threads\n' $* $$verdict $$(( $$(date +%s) - step_start )) \
	  "$$(date -d @$$step_start +%T)" $(call ci_threads,$*) > $@; \
	cat $@

lane_order = $(if $(word 2,$(1)),$(eval $(CI_OUT)/verdicts/$(word 2,$(1)): $(CI_OUT)/verdicts/$(word 1,$(1)))$(call lane_order,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call lane_order,$(CI_LANE_$(lane))))

# bench, mutants and the lock on each level's RTL; phony targets take no pattern rule, so each is written out
ci-function-lpm_port:
	signoff run signoff/lpm_port.toml --only lock,design,bench,mutants -j $(CI_STEP_JOBS) --out $(CI_OUT)/function_lpm_port

ci-function-brezno_lpm:
	signoff run signoff/brezno_lpm.toml --only lock,design,bench,mutants -j $(CI_STEP_JOBS) --out $(CI_OUT)/function_brezno_lpm

ci-lpm_port-ci:
	$(MAKE) --no-print-directory lpm_port-ci

# constraints and taps before routing
ci-early-lpm_port: $(LPM_PORT_RESULTS)/3_place.def
	signoff run signoff/lpm_port.toml --early $< -j $(CI_STEP_JOBS) --out $(CI_OUT)/early_lpm_port

ci-brezno_lpm-synth:
	$(MAKE) --no-print-directory brezno_lpm-synth

ci-early-brezno_lpm:
	signoff run signoff/brezno_lpm.toml --early build/brezno_lpm/synth/brezno_lpm.v -j $(CI_STEP_JOBS) --out $(CI_OUT)/early_brezno_lpm

ci-bench-order:
	$(MAKE) --no-print-directory -f tb/bench.mk bench-order BENCH_JOBS=$(CI_STEP_JOBS)

ci-kit-copies:
	$(MAKE) --no-print-directory kit-copies kit-copies-cases
